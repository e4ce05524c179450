# urgent-port revision: a scripted change of the routed base top, then the base's final stage and GDS

ECO_TOP := $(BUILD)/artery_xbar_eco
ECO_FINAL_ODB := $(ECO_TOP)/artery_xbar.final.odb
ECO_FINAL_DEF := $(ECO_TOP)/artery_xbar.final.def
ECO_FINAL_NETLIST := $(ECO_TOP)/artery_xbar.final.v
ECO_GDS := $(ECO_TOP)/artery_xbar.gds

# the revision's constraints are the patched copy's, the base's with the URGENT exception
ECO_ENV = $(TOP_ENV) $(TOP_BACKEND_ENV) FLOW_REPORTS=$(ECO_TOP)/reports FLOW_SDC=$(ECO_SRC)/$(TOP_SDC) \
	FLOW_BASE_SDC=$(ROOT)/$(TOP_SDC)

define eco_stage
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	@echo "layout: artery_xbar urgent-port revision $(1)"
	@$(ECO_ENV) FLOW_IN=$(2) FLOW_OUT=$@ $(3) $(call pnr_stage,flow/artery_xbar/$(1).tcl,$(ECO_TOP)/logs/$(1).log)
endef

.PHONY: eco-layout eco-final eco-gds

eco-layout: $(ECO_TOP)/11_eco.odb
eco-final: $(ECO_FINAL_ODB)
eco-gds: $(ECO_GDS)

$(ECO_TOP)/keys/eco: FORCE $(TOP)/keys/repair_routed flow/artery_xbar/eco.tcl $(TOP_SCRIPTS) eco/constraints.patch
	$(update_key)
$(ECO_TOP)/11_eco.odb: $(ECO_TOP)/keys/eco | $(TOP)/10_repair_routed.odb $(ECO_SRC)/patched
	$(call eco_stage,eco,$(TOP)/10_repair_routed.odb,FLOW_GUIDES=$(TOP)/10_repair_routed.guide)

$(ECO_TOP)/keys/final: FORCE $(ECO_TOP)/keys/eco flow/artery_xbar/finish.tcl $(TOP_SCRIPTS)
	$(update_key)
$(ECO_FINAL_ODB): $(ECO_TOP)/keys/final | $(ECO_TOP)/11_eco.odb
	$(call eco_stage,finish,$(ECO_TOP)/11_eco.odb,FLOW_DEF=$(ECO_FINAL_DEF) FLOW_NETLIST=$(ECO_FINAL_NETLIST))

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_FINAL_ODB)

$(ECO_GDS): $(ECO_FINAL_ODB) $(ECO_FINAL_DEF) $(TOP_SLICE_GDS) flow/artery_xbar/gds.py
	@echo "gds: artery_xbar urgent-port revision"
	@mkdir -p $(ECO_TOP)/scratch
	@klayout -zz -r flow/artery_xbar/gds.py -rd design=$(ECO_FINAL_DEF) -rd top=artery_xbar \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" -rd cells="$(SLICE_CELL_GDS)" \
		-rd blocks="$(TOP_SLICE_GDS)" -rd allow_empty='fakeregfile_.*' -rd scratch=$(ECO_TOP)/scratch \
		-rd out=$(ECO_TOP)/artery_xbar.partial.gds > $(ECO_TOP)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }
	@mv $(ECO_TOP)/artery_xbar.partial.gds $@

# the revision's routed netlist against the patched RTL, slices at their pins
.PHONY: eco-equiv-layout
eco-equiv-layout: $(ECO)/equiv_layout/passed

$(ECO)/equiv_layout/passed: FLOW_VIEWS := $(ECO_BUILD)/flow/views
$(ECO)/equiv_layout/passed: $(ECO_FINAL_ODB) $(ECO_FINAL_NETLIST) $(ECO_SYNTH)/artery_xbar.v
	@rm -f $@
	@echo "equivalence: routed artery_xbar of the urgent-port revision against its RTL"
	@cd $(ECO_SRC) && $(call equivalence_top,artery_xbar,$(ECO_FINAL_NETLIST),$(ECO_SYNTH),$(ECO)/equiv_layout,port_slice,clk pclk)
	@touch $@

# picture of the change beside the arbiters: new cells over the base's, as SVG and PNG
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/artery_xbar_eco.png

$(ECO_TOP)/artery_xbar_eco.png: $(ECO_FINAL_DEF) $(ABSTRACT_LEF) flow/artery_xbar/picture_eco.py
	@python3 flow/artery_xbar/picture_eco.py $(ECO_FINAL_DEF) $(ECO_TOP)/artery_xbar_eco.svg \
		$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ABSTRACT_LEF)
	@convert $(ECO_TOP)/artery_xbar_eco.svg $@

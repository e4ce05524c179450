TOP := $(BUILD)/artery_xbar
ABSTRACT := $(TOP)/abstract
ABSTRACT_SOURCE ?= $(SLICE)/port_slice.final.odb
ABSTRACT_CORNERS := ss tt ff
ABSTRACT_LEF := $(ABSTRACT)/port_slice.lef
ABSTRACT_LIBS := $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT)/port_slice_$(corner).lib)

TOP_NETLIST := $(TOP_SYNTH)/artery_xbar.v
TOP_DEF := $(TOP)/artery_xbar.placed.def
TOP_PLACED := $(TOP)/artery_xbar.placed.v
TOP_SCRIPTS := flow/artery_xbar/load.tcl flow/artery_xbar/settings.tcl flow/artery_xbar/procs.tcl flow/common/procs.tcl

.PHONY: abstract top-floorplan top-place top-picture top-picture-final

abstract: $(ABSTRACT_LEF) $(ABSTRACT_LIBS)
top-floorplan: $(TOP)/1_floorplan.odb
top-place: $(TOP)/6_place.odb
top-picture: $(TOP)/artery_xbar.placed.png

# slice abstracts, one timing view per corner and session
ABSTRACT_ENV = FLOW_ROOT=$(ROOT) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_DESIGN=port_slice FLOW_THREADS=$(TOOL_THREADS) \
	FLOW_VTS="$(PNR_VTS)" FLOW_SDC=$(ROOT)/$(SLICE_SDC) FLOW_IN=$(ABSTRACT_SOURCE) FLOW_REPORTS=$(ABSTRACT)

$(ABSTRACT)/keys/source: FORCE $(ABSTRACT_SOURCE) $(SLICE_SDC) $(MACRO_VIEWS)
	$(update_key)

$(ABSTRACT)/keys/lef: FORCE $(ABSTRACT)/keys/source flow/abstract/lef.tcl $(FLOW_COMMON)
	$(update_key)
$(ABSTRACT_LEF): $(ABSTRACT)/keys/lef
	@mkdir -p $(ABSTRACT)/logs
	@echo "abstract: port_slice LEF"
	@$(ABSTRACT_ENV) FLOW_OUT=$@ $(call pnr_stage,flow/abstract/lef.tcl,$(ABSTRACT)/logs/lef.log)

$(ABSTRACT)/keys/liberty: FORCE $(ABSTRACT)/keys/source flow/abstract/liberty.tcl
	$(update_key)
$(ABSTRACT)/port_slice_%.lib: $(ABSTRACT)/keys/liberty
	@mkdir -p $(ABSTRACT)/logs
	@echo "abstract: port_slice timing view at $*"
	@$(ABSTRACT_ENV) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_OUT=$@ \
		$(call pnr_stage,flow/abstract/liberty.tcl,$(ABSTRACT)/logs/liberty_$*.log)

# top stages, each from the database of the one before
TOP_ENV = FLOW_ROOT=$(ROOT) FLOW_DESIGN=artery_xbar FLOW_THREADS=$(TOOL_THREADS) FLOW_VTS="$(PNR_VTS)" \
	FLOW_SDC=$(ROOT)/$(TOP_SDC) FLOW_BLOCK_LEF=$(ABSTRACT_LEF) FLOW_BLOCK_VIEWS=$(ABSTRACT) \
	FLOW_REPORTS=$(TOP)/reports FLOW_DEF=$(TOP_DEF) FLOW_NETLIST=$(TOP_PLACED) FLOW_HOOK=$(FLOW_HOOK)

define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "layout: artery_xbar $(1)"
	@$(TOP_ENV) FLOW_IN=$(2) FLOW_OUT=$@ $(3) $(call pnr_stage,flow/artery_xbar/$(1).tcl,$(TOP)/logs/$(1).log)
endef

$(TOP)/keys/floorplan: FORCE $(BUILD)/flow/artery_xbar/keys/synth $(TOP_NETLIST) $(ABSTRACT)/keys/lef $(ABSTRACT)/keys/liberty \
		$(ABSTRACT_LEF) $(ABSTRACT)/port_slice_ss.lib flow/artery_xbar/floorplan.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(update_key)
$(TOP)/1_floorplan.odb: $(TOP)/keys/floorplan
	$(call top_stage,floorplan,$(TOP_NETLIST))

$(TOP)/keys/pdn: FORCE $(TOP)/keys/floorplan flow/artery_xbar/pdn.tcl $(TOP_SCRIPTS)
	$(update_key)
$(TOP)/2_pdn.odb: $(TOP)/keys/pdn | $(TOP)/1_floorplan.odb
	$(call top_stage,pdn,$(TOP)/1_floorplan.odb)

$(TOP)/keys/scan: FORCE $(TOP)/keys/pdn flow/artery_xbar/scan_swap.tcl $(TOP_SCRIPTS)
	$(update_key)
$(TOP)/3_scan.odb: $(TOP)/keys/scan | $(TOP)/2_pdn.odb
	$(call top_stage,scan_swap,$(TOP)/2_pdn.odb)

$(TOP)/keys/place_initial: FORCE $(TOP)/keys/scan flow/artery_xbar/place_initial.tcl $(TOP_SCRIPTS)
	$(update_key)
$(TOP)/4_place_initial.odb: $(TOP)/keys/place_initial | $(TOP)/3_scan.odb
	$(call top_stage,place_initial,$(TOP)/3_scan.odb)

$(TOP)/keys/stitch: FORCE $(TOP)/keys/place_initial flow/artery_xbar/stitch.tcl $(TOP_SCRIPTS)
	$(update_key)
$(TOP)/5_stitch.odb: $(TOP)/keys/stitch | $(TOP)/4_place_initial.odb
	$(call top_stage,stitch,$(TOP)/4_place_initial.odb)

$(TOP)/keys/place: FORCE $(TOP)/keys/stitch flow/artery_xbar/place.tcl $(TOP_SCRIPTS)
	$(update_key)
$(TOP)/6_place.odb: $(TOP)/keys/place | $(TOP)/5_stitch.odb
	$(call top_stage,place,$(TOP)/5_stitch.odb)
	@cat $(TOP)/reports/place.summary

$(TOP_DEF) $(TOP_PLACED): $(TOP)/6_place.odb

# pictures from the DEF, in um a pixel
draw_top = cd $(TOP) && QT_QPA_PLATFORM=offscreen FLOW_VTS="$(PNR_VTS)" FLOW_BLOCK_LEF=$(ABSTRACT_LEF) FLOW_DEF=$(1) \
	FLOW_IMAGE=$@ FLOW_RESOLUTION=$(2) openroad -exit -no_init -no_splash -threads $(TOOL_THREADS) \
	$(ROOT)/flow/artery_xbar/picture.tcl > $(TOP)/logs/picture.log 2>&1

$(TOP)/artery_xbar.placed.png: $(TOP_DEF) flow/artery_xbar/picture.tcl
	$(call draw_top,$(TOP_DEF),0.15)

top-picture-final: $(TOP)/artery_xbar.final.png
$(TOP)/artery_xbar.final.png: $(TOP_FINAL_DEF) flow/artery_xbar/picture.tcl
	$(call draw_top,$(TOP_FINAL_DEF),0.2)

# the clock trunk of the routed top: the nets that the clk port and the clock buffers outside the
# groups drive, as straight lines over the fences and the slices' outlines
# the machine's Python with KLayout's module, where the environment does not name it
PYTHON_EXE ?= /opt/eda/bin/python3
.PHONY: top-picture-clock
top-picture-clock: $(TOP)/artery_xbar.clock.png
$(TOP)/artery_xbar.clock.png: $(TOP_FINAL_DEF) $(ABSTRACT_LEF) flow/artery_xbar/picture_clock.py
	@$(PYTHON_EXE) flow/artery_xbar/picture_clock.py $(TOP_FINAL_DEF) $@ \
		$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ABSTRACT_LEF)

# clock tree, routing and the final views of the top. From the tree on, the fast corner is loaded
# too, and port delays count from the mean clock arrival of the built tree.
TOP_BACKEND_ENV = FLOW_CORNERS="SS FF" FLOW_TREE_BUILT=1
TOP_FINAL_ODB := $(TOP)/artery_xbar.final.odb
TOP_FINAL_DEF := $(TOP)/artery_xbar.final.def
TOP_FINAL_NETLIST := $(TOP)/artery_xbar.final.v
TOP_GDS := $(TOP)/artery_xbar.gds
TOP_SLICE_GDS ?= $(SLICE_GDS)

.PHONY: top-cts top-global-route top-route top-repair-routed top-final top-gds

top-cts: $(TOP)/7_cts.odb
top-global-route: $(TOP)/8_global_route.odb
top-route: $(TOP)/9_route.odb
top-repair-routed: $(TOP)/10_repair_routed.odb
top-final: $(TOP_FINAL_ODB)
top-gds: $(TOP_GDS)

# one line of the top's runs.txt: time, stage, then the stage's summary
define top_record
	@{ date -u +%FT%TZ | tr '\n' ' '; echo -n "$(1) "; tr '\n' ' ' < $(TOP)/reports/$(1).summary; echo; } >> $(TOP)/runs.txt
endef

$(TOP)/keys/cts: FORCE $(TOP)/keys/place flow/artery_xbar/cts.tcl $(TOP_SCRIPTS) $(ABSTRACT)/port_slice_ff.lib
	$(update_key)
$(TOP)/7_cts.odb: $(TOP)/keys/cts | $(TOP)/6_place.odb
	$(call top_stage,cts,$(TOP)/6_place.odb,FLOW_CORNERS="SS FF")
	$(call top_record,cts)

$(TOP)/keys/global_route: FORCE $(TOP)/keys/cts flow/artery_xbar/global_route.tcl $(TOP_SCRIPTS)
	$(update_key)
$(TOP)/8_global_route.odb: $(TOP)/keys/global_route | $(TOP)/7_cts.odb
	$(call top_stage,global_route,$(TOP)/7_cts.odb,$(TOP_BACKEND_ENV))
	$(call top_record,global_route)

$(TOP)/keys/route: FORCE $(TOP)/keys/global_route flow/artery_xbar/route.tcl $(TOP_SCRIPTS)
	$(update_key)
$(TOP)/9_route.odb: $(TOP)/keys/route | $(TOP)/8_global_route.odb
	$(call top_stage,route,$(TOP)/8_global_route.odb,$(TOP_BACKEND_ENV))
	$(call top_record,route)

# the last slew and hold misses of the routed top, mended on its extracted wires
$(TOP)/keys/repair_routed: FORCE $(TOP)/keys/route flow/artery_xbar/repair_routed.tcl $(TOP_SCRIPTS)
	$(update_key)
$(TOP)/10_repair_routed.odb: $(TOP)/keys/repair_routed | $(TOP)/9_route.odb
	$(call top_stage,repair_routed,$(TOP)/9_route.odb,$(TOP_BACKEND_ENV) FLOW_GUIDES=$(TOP)/8_global_route.guide)
	$(call top_record,repair_routed)

$(TOP)/keys/final: FORCE $(TOP)/keys/repair_routed flow/artery_xbar/finish.tcl $(TOP_SCRIPTS)
	$(update_key)
$(TOP_FINAL_ODB): $(TOP)/keys/final | $(TOP)/10_repair_routed.odb
	$(call top_stage,finish,$(TOP)/10_repair_routed.odb,$(TOP_BACKEND_ENV) FLOW_DEF=$(TOP_FINAL_DEF) FLOW_NETLIST=$(TOP_FINAL_NETLIST))
	$(call top_record,final)

$(TOP_FINAL_DEF) $(TOP_FINAL_NETLIST): $(TOP_FINAL_ODB)

# GDS: the routed DEF with the kit's drawn cells and each slice's own GDS
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(ABSTRACT_LEF)

$(TOP_GDS): $(TOP_FINAL_ODB) $(TOP_FINAL_DEF) $(TOP_SLICE_GDS) flow/artery_xbar/gds.py
	@echo "gds: artery_xbar"
	@mkdir -p $(TOP)/scratch
	@klayout -zz -r flow/artery_xbar/gds.py -rd design=$(TOP_FINAL_DEF) -rd top=artery_xbar \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" -rd cells="$(SLICE_CELL_GDS)" \
		-rd blocks="$(TOP_SLICE_GDS)" -rd allow_empty='fakeregfile_.*' -rd scratch=$(TOP)/scratch \
		-rd out=$(TOP)/artery_xbar.partial.gds > $(TOP)/logs/gds.log 2>&1 \
		|| { tail -20 $(TOP)/logs/gds.log; exit 1; }
	@mv $(TOP)/artery_xbar.partial.gds $@

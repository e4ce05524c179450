# views that chip integration takes: GDS, LEF, Liberty, netlists, parasitics and constraints of both levels

HANDOFF := $(BUILD)/handoff
SLICE_SPEF := $(SLICE)/port_slice.spef
TOP_SPEF := $(TOP)/artery_xbar.spef
ECO_SPEF = $(ECO_TOP)/artery_xbar.spef

.PHONY: handoff handoff-urgent

# one extraction of each routed level, since the kit has one set of rules for every corner; the
# hand-off names it once for each corner, for tools that load one file a corner
$(SLICE_SPEF): $(SLICE_FINAL_ODB) flow/common/spef.tcl
	@echo "parasitics: port_slice"
	@$(SLICE_ENV) FLOW_LOAD=$(ROOT)/flow/common/load.tcl FLOW_IN=$(SLICE_FINAL_ODB) FLOW_OUT=$@.partial \
		$(call pnr_stage,flow/common/spef.tcl,$(SLICE)/logs/spef.log)
	@mv $@.partial $@

$(ECO_SPEF): $(ECO_FINAL_ODB) flow/common/spef.tcl
	@echo "parasitics: artery_xbar, urgent-port revision"
	@$(TOP_ENV) FLOW_LOAD=$(ROOT)/flow/artery_xbar/load.tcl FLOW_IN=$(ECO_FINAL_ODB) FLOW_OUT=$@.partial \
		$(call pnr_stage,flow/common/spef.tcl,$(ECO_TOP)/logs/spef.log)
	@mv $@.partial $@

$(TOP_SPEF): $(TOP_FINAL_ODB) flow/common/spef.tcl
	@echo "parasitics: artery_xbar"
	@$(TOP_ENV) FLOW_LOAD=$(ROOT)/flow/artery_xbar/load.tcl FLOW_IN=$(TOP_FINAL_ODB) FLOW_OUT=$@.partial \
		$(call pnr_stage,flow/common/spef.tcl,$(TOP)/logs/spef.log)
	@mv $@.partial $@

HANDOFF_FILES := \
	gds/port_slice.gds:$(SLICE_GDS) \
	gds/artery_xbar.gds:$(TOP_GDS) \
	lef/port_slice.lef:$(ABSTRACT_LEF) \
	$(foreach corner,$(ABSTRACT_CORNERS),lib/port_slice_$(corner).lib:$(ABSTRACT)/port_slice_$(corner).lib) \
	netlist/port_slice.v:$(SLICE_FINAL_NETLIST) \
	netlist/artery_xbar.v:$(TOP_FINAL_NETLIST) \
	$(foreach corner,$(ABSTRACT_CORNERS),spef/port_slice_$(corner).spef:$(SLICE_SPEF)) \
	$(foreach corner,$(ABSTRACT_CORNERS),spef/artery_xbar_$(corner).spef:$(TOP_SPEF)) \
	$(foreach level,port_slice artery_xbar,$(foreach mode,func shift,sdc/$(level)_$(mode).sdc:constraints/$(level)/$(mode).sdc))

# the urgent-port revision's top, beside the base's partition views
HANDOFF_URGENT_FILES := \
	gds/artery_xbar.gds:$(ECO_GDS) \
	netlist/artery_xbar.v:$(ECO_FINAL_NETLIST) \
	$(foreach corner,$(ABSTRACT_CORNERS),spef/artery_xbar_$(corner).spef:$(ECO_SPEF)) \
	sdc/artery_xbar_func.sdc:$(ECO_SRC)/constraints/artery_xbar/func.sdc \
	sdc/artery_xbar_shift.sdc:constraints/artery_xbar/shift.sdc

handoff: $(foreach pair,$(HANDOFF_FILES),$(lastword $(subst :, ,$(pair))))
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for pair in $(HANDOFF_FILES); do \
		mkdir -p $(HANDOFF)/$$(dirname $${pair%%:*}) && cp $${pair#*:} $(HANDOFF)/$${pair%%:*} || exit 1; \
	done
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views in $(HANDOFF):"; sed 's/^[0-9a-f]* *//' $(HANDOFF)/SHA256SUMS

handoff-urgent: $(foreach pair,$(HANDOFF_URGENT_FILES),$(lastword $(subst :, ,$(pair))))
	@rm -rf $(HANDOFF)/urgent && mkdir -p $(HANDOFF)/urgent
	@for pair in $(HANDOFF_URGENT_FILES); do \
		mkdir -p $(HANDOFF)/urgent/$$(dirname $${pair%%:*}) && cp $${pair#*:} $(HANDOFF)/urgent/$${pair%%:*} || exit 1; \
	done
	@cd $(HANDOFF)/urgent && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views of the urgent-port revision in $(HANDOFF)/urgent:"; sed 's/^[0-9a-f]* *//' $(HANDOFF)/urgent/SHA256SUMS

# the allocator loop's setup slack from the trial netlist to the urgent-port revision
# (runs/allocator_loop.rst), from the build that make signoff leaves: three timing sessions
# and the flow's and flat timing's own reports

ALLOC := $(BUILD)/allocator_loop
ALLOC_ECO_TOP = $(ECO_TOP)

.PHONY: allocator-loop

allocator-loop: TOOL_THREADS := 4

# one session: name, kind, input netlist or database, SDC, settings
define allocator_session
	@echo "allocator loop: $(1)"
	@FLOW_ROOT=$(ROOT) FLOW_DESIGN=artery_xbar FLOW_THREADS=$(TOOL_THREADS) FLOW_VTS="$(PNR_VTS)" \
		FLOW_BLOCK_LEF=$(ABSTRACT_LEF) FLOW_BLOCK_VIEWS=$(ABSTRACT) FLOW_CORNERS=SS FLOW_IN=$(3) FLOW_SDC=$(4) \
		ALLOC_KIND=$(2) ALLOC_SUMMARY=$(ALLOC)/$(1).summary ALLOC_REPORT=$(ALLOC)/$(1).paths $(5) \
		$(call pnr_stage,scripts/allocator_loop.tcl,$(ALLOC)/logs/$(1).log)
endef

allocator-loop:
	@rm -rf $(ALLOC)
	@mkdir -p $(ALLOC)/logs
	$(call allocator_session,trial,trial,$(TOP_SYNTH)/artery_xbar.v,$(ROOT)/$(TOP_SDC))
	$(call allocator_session,routed_base,routed,$(TOP_FINAL_ODB),$(ROOT)/$(TOP_SDC),FLOW_TREE_BUILT=1)
	$(call allocator_session,routed_eco,routed,$(ECO_FINAL_ODB),$(ECO_SRC)/$(TOP_SDC),FLOW_TREE_BUILT=1)
	@scripts/allocator_loop.py $(ALLOC)/table.txt trial=$(ALLOC)/trial.summary \
		place=$(TOP)/reports/place.endpoints routed_base=$(ALLOC)/routed_base.summary \
		flat_base=$(FLAT)/logs/func_SS.log eco_report=$(ALLOC_ECO_TOP)/reports/eco.allocator \
		routed_eco=$(ALLOC)/routed_eco.summary flat_eco=$(BUILD)/eco_flat/logs/func_SS.log

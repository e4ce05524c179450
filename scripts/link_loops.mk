# the link's handshake loops at the routed top, slice by slice (scripts/link_loops.tcl)

LINK := $(BUILD)/link_loops

.PHONY: link-loops

link-loops: TOOL_THREADS := 4
link-loops:
	@rm -rf $(LINK)
	@mkdir -p $(LINK)/logs
	@FLOW_ROOT=$(ROOT) FLOW_DESIGN=artery_xbar FLOW_THREADS=$(TOOL_THREADS) FLOW_VTS="$(PNR_VTS)" \
		FLOW_BLOCK_LEF=$(ABSTRACT_LEF) FLOW_BLOCK_VIEWS=$(ABSTRACT) FLOW_CORNERS=SS FLOW_IN=$(TOP_FINAL_ODB) \
		FLOW_SDC=$(ROOT)/$(TOP_SDC) FLOW_TREE_BUILT=1 LINK_SUMMARY=$(LINK)/summary.txt LINK_REPORT=$(LINK)/lo_ready.paths \
		$(call pnr_stage,scripts/link_loops.tcl,$(LINK)/logs/link_loops.log)
	@cat $(LINK)/summary.txt

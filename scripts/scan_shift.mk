# scan shift through every chain of both levels, on the placed netlists unless others are named
include tools/scan_sim.mk

SCAN_SHIFT := $(BUILD)/scanshift
SCAN_SLICE_NETLIST ?= $(SLICE_PLACED)
SCAN_SLICE_REPORT ?= $(SLICE)/reports/scan_chains.rpt
SCAN_TOP_NETLIST ?= $(TOP_PLACED)
SCAN_TOP_REPORT ?= $(TOP)/reports/scan_chains.rpt
SCAN_SHIFT_RUN = scripts/scan_shift --simulator "$(SCAN_SIM)" --timeout 1200

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-case

scan-shift: scan-shift-slice scan-shift-top scan-shift-case

scan-shift-slice: $(SCAN_SLICE_NETLIST)
	@mkdir -p $(SCAN_SHIFT)
	$(SCAN_SHIFT_RUN) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_REPORT) --out $(SCAN_SHIFT)/port_slice \
		| tee $(SCAN_SHIFT)/port_slice.log; exit $${PIPESTATUS[0]}

# the slices run as their own netlist inside the top
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	@mkdir -p $(SCAN_SHIFT)
	$(SCAN_SHIFT_RUN) $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) --block $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_REPORT) \
		--out $(SCAN_SHIFT)/artery_xbar | tee $(SCAN_SHIFT)/artery_xbar.log; exit $${PIPESTATUS[0]}

# the check must reject a slice whose chain 2 takes its scan input from chain 1
scan-shift-case: $(SCAN_SLICE_NETLIST)
	@mkdir -p $(SCAN_SHIFT)/case
	tests/cases/scan_shift/reconnect_si $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_REPORT) $(SCAN_SHIFT)/case/port_slice.broken.v
	@status=0; $(SCAN_SHIFT_RUN) $(SCAN_SHIFT)/case/port_slice.broken.v $(SCAN_SLICE_REPORT) --out $(SCAN_SHIFT)/case \
		> $(SCAN_SHIFT)/case.log || status=$$?; cat $(SCAN_SHIFT)/case.log; \
	if [ $$status -ne 1 ]; then echo "scan_shift ended with $$status on the broken chain, not 1"; exit 1; fi; \
	missing=0; while read -r line; do \
		grep -Exq "$$line" $(SCAN_SHIFT)/case.log || { echo "not seen: $$line"; missing=1; }; \
	done < tests/cases/scan_shift/expected.txt; \
	[ $$missing -eq 0 ] && echo "scan_shift rejects the broken chain as expected"

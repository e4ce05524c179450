# The flow's hold timing at FF against sign-off's, endpoint by endpoint, for each level's last hold
# repair: the partition's on global routes, the top's on its own extraction after routing
# (scripts/hold_correlation.tcl, scripts/hold_correlation.py).

HOLD_CORRELATION ?= $(BUILD)/hold_correlation
CORRELATION_SLICE_SIGNOFF ?= $(BUILD)/signoff/port_slice/timing/func/FF/sta.tsv
CORRELATION_TOP_SIGNOFF ?= $(BUILD)/signoff/artery_xbar/timing/func/FF/sta.tsv
CORRELATION_CASES := tests/cases/hold_correlation

.PHONY: hold-correlation hold-correlation-slice hold-correlation-top hold-correlation-case

hold-correlation: hold-correlation-slice hold-correlation-top

hold-correlation-slice:
	@mkdir -p $(HOLD_CORRELATION)
	@$(SLICE_ENV) $(BACKEND_ENV) FLOW_IN=$(SLICE)/8_global_route.odb CORR_LEVEL=port_slice CORR_VIEW=global_route \
		CORR_OUT=$(HOLD_CORRELATION)/port_slice.flow.txt \
		$(call pnr_stage,scripts/hold_correlation.tcl,$(HOLD_CORRELATION)/port_slice.log)
	@scripts/hold_correlation.py --flow $(HOLD_CORRELATION)/port_slice.flow.txt --signoff $(CORRELATION_SLICE_SIGNOFF) \
		--out $(HOLD_CORRELATION)/port_slice.txt

hold-correlation-top:
	@mkdir -p $(HOLD_CORRELATION)
	@$(TOP_ENV) $(TOP_BACKEND_ENV) FLOW_IN=$(TOP_FINAL_ODB) CORR_LEVEL=artery_xbar CORR_VIEW=extracted \
		CORR_OUT=$(HOLD_CORRELATION)/artery_xbar.flow.txt \
		$(call pnr_stage,scripts/hold_correlation.tcl,$(HOLD_CORRELATION)/artery_xbar.log)
	@scripts/hold_correlation.py --flow $(HOLD_CORRELATION)/artery_xbar.flow.txt --signoff $(CORRELATION_TOP_SIGNOFF) \
		--out $(HOLD_CORRELATION)/artery_xbar.txt

# a sign-off table without hold slack, and a flow table that shares no endpoint with sign-off's
hold-correlation-case:
	@mkdir -p $(HOLD_CORRELATION)/case; missing=0; \
	while IFS='|' read -r name flow signoff message; do \
		status=0; scripts/hold_correlation.py --flow $(CORRELATION_CASES)/$$flow --signoff $(CORRELATION_CASES)/$$signoff \
			--out $(HOLD_CORRELATION)/case/$$name.txt > $(HOLD_CORRELATION)/case/$$name.log 2>&1 || status=$$?; \
		if [ $$status -ne 1 ] || ! grep -qF "$$message" $(HOLD_CORRELATION)/case/$$name.log; then \
			echo "hold_correlation: case $$name ended with $$status, without '$$message'"; missing=1; fi; \
	done < $(CORRELATION_CASES)/cases.txt; \
	[ $$missing -eq 0 ] && echo "hold_correlation refuses every bad input as expected"

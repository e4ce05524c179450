# The assertion of rst_n is asynchronous to pclk, so on pclk only synchronizer flops may take it.
# scripts/reset_crossing.tcl reads the RTL with test_mode and scan_en at 0 and flattens it, and
# scripts/reset_crossing.py lists every bit of a register on pclk, directly or behind a clock gate,
# whose D, enable or synchronous reset has rst_n, or a register that rst_n clears asynchronously, in
# its combinational fan-in, and every such enable of a clock gate on pclk. Flops of reset_sync and
# sync_2ff are left out, and so is one lone bit that feeds only output ports (STATUS's read
# data). The case is a copy of the RTL whose APB block takes the status
# synchronizer's output without the sync_2ff behind it, which must be listed.

RESET_CROSSING := $(BUILD)/reset_crossing
RESET_CROSSING_CASES := tests/cases/reset_crossing/status_unsynchronized.patch

# one run: the RTL folder and the run's folder; prints the listed bits and the verdict line, and
# returns 0 on a pass, 1 on a listed bit and 2 when the check cannot run
reset_crossing_run = rm -rf $(2) && mkdir -p $(2) \
	&& RESET_CROSSING_RTL=$(1) RESET_CROSSING_WORK=$(2) yosys -q -l $(2)/yosys.log -c scripts/reset_crossing.tcl \
	  > $(2)/yosys.out 2>&1 || { tail -5 $(2)/yosys.out; echo "reset crossing: cannot check, yosys failed"; exit 2; }; \
	python3 scripts/reset_crossing.py $(2)/netlist.json | tee $(2)/verdict.txt; exit $${PIPESTATUS[0]}

.PHONY: reset-crossing reset-crossing-case

reset-crossing:
	@$(call reset_crossing_run,rtl,$(RESET_CROSSING)/rtl)

# each case must be listed, with the APB block among the bits, rather than fail to run
reset-crossing-case:
	@for patch in $(RESET_CROSSING_CASES); do \
	  name=$$(basename $$patch .patch); folder=$(RESET_CROSSING)/case/$$name; rm -rf $$folder; mkdir -p $$folder; \
	  cp -R rtl $$folder/rtl; \
	  patch --batch --fuzz=0 -s -p1 -d $$folder < $$patch || { echo "reset-crossing-case FAIL: $$patch does not apply"; exit 1; }; \
	  status=0; ( $(call reset_crossing_run,$$folder/rtl,$$folder/run) ) > $$folder/run.out 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^u_apb\.' $$folder/run.out; then \
	    cat $$folder/run.out; echo "reset-crossing-case FAIL: the check did not list $$name (exit $$status)"; exit 1; fi; \
	  echo "$$name: $$(grep -c '^u_apb\.' $$folder/run.out) bits of the APB block listed, $$(tail -1 $$folder/run.out)"; \
	done; echo "reset-crossing-case pass"

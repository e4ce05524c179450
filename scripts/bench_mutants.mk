# The testbench in Verilator on RTL copies that carry a mutant which sign-off's bench left alive
# (tests/cases/bench_mutants/NAME.patch). Each copy gets its own build, and every run in NAME.runs
# (one a line) must end in BENCH FAIL. A patch that does not apply, a build that fails, or a run
# that passes, times out or stops without a verdict fails the target.

BENCH_MUTANTS := $(BUILD)/bench_mutants
BENCH_MUTANT_CASES := b_queue_entry_stuck

.PHONY: bench-mutants-case

bench-mutants-case:
	@for name in $(BENCH_MUTANT_CASES); do \
	  folder=$(BENCH_MUTANTS)/$$name; runs=tests/cases/bench_mutants/$$name.runs; \
	  rm -rf $$folder; mkdir -p $$folder/src $$folder/logs; cp -R rtl $$folder/src/rtl; \
	  patch --batch --fuzz=0 -s -p1 -d $$folder/src < tests/cases/bench_mutants/$$name.patch \
	    || { echo "bench-mutants-case FAIL: $$name.patch does not apply"; exit 1; }; \
	  grep -q . $$runs || { echo "bench-mutants-case FAIL: $$runs lists no run"; exit 1; }; \
	  $(VERILATOR) $(VERILATOR_FLAGS) --top-module $(TB_TOP) -I$$folder/src/rtl --Mdir $$folder/verilator \
	    $(TB_SOURCES) $(TB_CELLS) $(patsubst rtl/%,$$folder/src/rtl/%,$(DUT_SOURCES)) > $$folder/verilator.log 2>&1 \
	    || { tail -20 $$folder/verilator.log; echo "bench-mutants-case FAIL: $$name does not build"; exit 1; }; \
	  while read -r args; do \
	    log=$$folder/logs/$$(echo $$args | tr -d '+' | tr '= ' '-_').log; start=$$(date +%s%N); status=0; \
	    timeout 120 $$folder/verilator/V$(TB_TOP) $$args +period_ns=$(TB_PERIOD_NS) $(VERILATOR_RUN_FLAGS) \
	      > $$log 2>&1 < /dev/null || status=$$?; \
	    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    if [ $$status -eq 124 ] || ! grep -qx 'BENCH FAIL' $$log || $(call bench_verdict,$$log); then \
	      echo "bench-mutants-case FAIL: $$name survives $$args (exit $$status, see $$log)"; exit 1; fi; \
	    printf '%s, %s: BENCH FAIL in %d.%d s, %s\n' $$name "$$args" $$((tenths / 10)) $$((tenths % 10)) \
	      "$$(grep -m1 '^MISMATCH' $$log)"; \
	  done < $$runs; \
	done; echo "bench-mutants-case pass"

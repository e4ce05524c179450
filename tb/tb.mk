include tools/sim.mk

TB_BUILD := $(BUILD)/tb
TB_TOP := artery_xbar_tb
TB_PERIOD_NS := 0.943

TB_SOURCES := tb/artery_ref.sv tb/artery_bench.sv tb/artery_bench_if.sv tb/artery_tests.sv tb/axi_manager.sv \
              tb/axi_subordinate.sv tb/ahb_manager.sv tb/artery_xbar_tb.sv
TB_CELLS := tb/icg_cell.sv
DUT_SOURCES := $(wildcard rtl/lib/*.v) $(wildcard rtl/macros/*.v) $(wildcard rtl/slice/*.v) $(wildcard rtl/top/*.v)
TB_INCLUDES := -Irtl

# one entry per run, spaces inside an entry written as commas
BENCH_RUNS := +test=workload +test=latency +test=random,+seed=1 +test=random,+seed=2 +test=random,+seed=3 \
              +test=errors +test=ordering +test=stress +test=tables +test=ahb_apb +test=resets \
              +test=turns +test=bready_hold +test=read_depth +test=region_reset +test=apb_reset_sweep \
              +test=apb_restart_pulses +test=apb_restart_bound

TB_BINARY := $(TB_BUILD)/verilator/V$(TB_TOP)

.PHONY: bench bench-build bench-sim xcheck

bench-build: $(TB_BINARY)

$(TB_BINARY): $(TB_SOURCES) $(TB_CELLS) $(DUT_SOURCES) rtl/artery_config.vh
	@mkdir -p $(TB_BUILD)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(TB_TOP) $(TB_INCLUDES) --Mdir $(TB_BUILD)/verilator \
	  $(TB_SOURCES) $(TB_CELLS) $(DUT_SOURCES) > $(TB_BUILD)/verilator.log 2>&1 || (tail -20 $(TB_BUILD)/verilator.log; false)

$(TB_BUILD)/files.f: $(TB_SOURCES) $(TB_CELLS) $(DUT_SOURCES)
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' -Irtl $(TB_SOURCES) $(TB_CELLS) $(DUT_SOURCES) > $@

# the simulator's closing lines start with '- ' and are skipped when the last line is read
define bench_verdict
grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)
endef

bench: $(TB_BINARY)
	@mkdir -p $(TB_BUILD)/logs
	@passed=0; failed=0; \
	for entry in $(BENCH_RUNS); do \
	  args=$$(echo $$entry | tr ',' ' '); name=$$(echo $$entry | tr -d '+' | tr '=' '-' | tr ',' '_'); \
	  log=$(TB_BUILD)/logs/$$name.log; start=$$(date +%s%N); \
	  timeout 120 $(TB_BINARY) $$args +period_ns=$(TB_PERIOD_NS) $(VERILATOR_RUN_FLAGS) > $$log 2>&1; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  if $(call bench_verdict,$$log); then passed=$$((passed + 1)); verdict=pass; \
	  else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  printf '%-28s %-4s %3d.%d s\n' "$$args" $$verdict $$((tenths / 10)) $$((tenths % 10)); \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

bench-sim: $(TB_BUILD)/files.f
	@mkdir -p $(TB_BUILD)/sim
	@passed=0; failed=0; \
	for entry in $(BENCH_RUNS); do \
	  args=$$(echo $$entry | tr ',' ' '); name=$$(echo $$entry | tr -d '+' | tr '=' '-' | tr ',' '_'); \
	  log=$(TB_BUILD)/sim/$$name.log; \
	  timeout 1800 $(SIM_RUN) -f $(TB_BUILD)/files.f --top $(TB_TOP) --seed 1 $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then passed=$$((passed + 1)); verdict=pass; \
	  else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  printf '%-28s %s\n' "$$args" $$verdict; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# four-state: no control output of the top unknown after reset
XCHECK_FILES ?= $(TB_BUILD)/files.f

xcheck: $(TB_BUILD)/files.f
	@mkdir -p $(TB_BUILD)/xcheck
	@timeout 900 $(SIM_RUN) -f $(XCHECK_FILES) --top $(TB_TOP) --seed 1 +test=xcheck +period_ns=$(TB_PERIOD_NS) \
	  > $(TB_BUILD)/xcheck/xcheck.log 2>&1; \
	if $(call bench_verdict,$(TB_BUILD)/xcheck/xcheck.log); then echo "xcheck pass"; \
	else grep -m 5 MISMATCH $(TB_BUILD)/xcheck/xcheck.log; echo "xcheck FAIL"; false; fi

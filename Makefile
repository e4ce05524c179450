# Artery-XBAR build
SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include tb/tb.mk
include model/model.mk
include scripts/scan_shift.mk
include scripts/flat_timing.mk
include scripts/xcheck_case.mk
include scripts/check_targets.mk
include scripts/allocator_loop.mk
include scripts/link_loops.mk
include scripts/region_lookup.mk
include scripts/manager_ott_lists.mk
include scripts/bench_mutants.mk
include scripts/reset_crossing.mk
include scripts/hold_census.mk
include scripts/hold_correlation.mk
include eco/eco.mk
include flow/eco_layout.mk
include flow/handoff.mk
include flow/grade.mk

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: help ci signoff signoff-1g12 early-slice early-top

help:
	@echo "ci            the checks that run on every landing (README)"
	@echo "bench         all testbench runs in Verilator; bench-sim in the four-state simulator"
	@echo "xcheck        four-state run: no control output unknown after reset"
	@echo "model         protocol model checks (needs rumur)"
	@echo "synth         synthesis of both levels"
	@echo "place         port_slice through placement; top-place for artery_xbar"
	@echo "equiv         placed port_slice against its RTL"
	@echo "check-floorplan  floorplan and scan targets of the placed partition"
	@echo "early-slice, early-top  sign-off's early checks of each level's constraints"
	@echo "flat-timing   both levels timed flat, func and shift at SS and FF; flat-timing-case its bad inputs"
	@echo "check-targets targets that sign-off does not measure, from both levels' sign-off runs"
	@echo "allocator-loop  the allocator loop's setup slack from the trial netlist to the revision, after signoff"
	@echo "signoff       both levels to GDS, sign-off of each, and the project's own checks"
	@echo "handoff       GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff"
	@echo "signoff-1g12  the same for the 1.12 GHz grade (893 ps), in build/1g12"
	@echo "grade-1g12-layout  both levels to GDS at the 1.12 GHz grade's 893 ps, in build/1g12"
	@echo "grade-1g12-handoff  the grade's hand-off views of both revisions in build/1g12/build/handoff"
	@echo "region-lookup-equiv  the bridge's region lookup against its release 1.0.1 form; -case its bad copy"
	@echo "link-loops    the link's handshake loops at the routed top, slice by slice; grade-1g12-link-loops at 893 ps"
	@echo "ott-lists     unit bench of the manager-side table's order lists; ott-lists-case its mutants"
	@echo "bench-mutants-case  the testbench on RTL copies of mutants that sign-off's bench left, each run must fail"
	@echo "reset-crossing  only synchronizers take the assertion of rst_n on pclk; reset-crossing-case its bad copy"

ci:
	scripts/ci_steps.sh

signoff:
	scripts/signoff_steps.sh

# the same steps for the 1.12 GHz grade, on its copy of the tree (flow/grade.mk)
signoff-1g12:
	SIGNOFF_GRADE=1g12 scripts/signoff_steps.sh

early-slice: $(SLICE_DEF)
	signoff run signoff/port_slice.toml --early $(SLICE_DEF) --out $(SIGNOFF_OUT)/port_slice.early \
	  | tee $(BUILD)/early-slice.out; tail -1 $(BUILD)/early-slice.out | grep -q 'SIGNOFF PARTIAL'

early-top: $(TOP_SYNTH)/artery_xbar.v $(ABSTRACT_LEF) $(ABSTRACT_LIBS)
	signoff run signoff/artery_xbar.toml --early $(TOP_SYNTH)/artery_xbar.v --out $(SIGNOFF_OUT)/artery_xbar.early \
	  | tee $(BUILD)/early-top.out; tail -1 $(BUILD)/early-top.out | grep -q 'SIGNOFF PARTIAL'

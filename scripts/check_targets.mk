# targets that sign-off does not measure, read from the whole sign-off runs of both levels

TARGETS := $(BUILD)/targets
TARGETS_SLICE_RUN ?= $(BUILD)/signoff/port_slice
TARGETS_TOP_RUN ?= $(BUILD)/signoff/artery_xbar
TARGETS_FLOORPLAN_LOG ?= $(BUILD)/port_slice/logs/floorplan.log
TARGETS_SLICE_LIMITS ?= signoff/port_slice.limits.toml
TARGETS_TOP_LIMITS ?= signoff/artery_xbar.limits.toml
# each level's SLVT budget in percent of its cells, within the specification's 32% (doc/plan.rst)
TARGETS_SLICE_SLVT_BUDGET ?= 10
TARGETS_TOP_SLVT_BUDGET ?= 16
# the urgent-port revision's sign-off run, whose cells added and moved are then judged
TARGETS_REVISION_RUN ?=
TARGETS_CASE := tests/cases/check_targets

.PHONY: check-targets check-targets-case

check-targets:
	@mkdir -p $(TARGETS)
	scripts/check_targets --slice $(TARGETS_SLICE_RUN) --top $(TARGETS_TOP_RUN) --floorplan-log $(TARGETS_FLOORPLAN_LOG) \
		--slice-limits $(TARGETS_SLICE_LIMITS) --top-limits $(TARGETS_TOP_LIMITS) \
		--slice-slvt-budget $(TARGETS_SLICE_SLVT_BUDGET) --top-slvt-budget $(TARGETS_TOP_SLVT_BUDGET) \
		$(if $(TARGETS_REVISION_RUN),--revision $(TARGETS_REVISION_RUN)) | tee $(TARGETS)/check_targets.log; exit $${PIPESTATUS[0]}

# the check must reject the hand-made runs on every target, and end with 1 rather than 2
check-targets-case:
	@mkdir -p $(TARGETS); status=0; scripts/check_targets --slice $(TARGETS_CASE)/partition --top $(TARGETS_CASE)/top \
		--floorplan-log $(TARGETS_CASE)/floorplan.log --slice-slvt-budget 10 --top-slvt-budget 8 \
		--revision $(TARGETS_CASE)/revision > $(TARGETS)/case.log || status=$$?; cat $(TARGETS)/case.log; \
	if [ $$status -ne 1 ]; then echo "check_targets ended with $$status on the bad runs, not 1"; exit 1; fi; \
	missing=0; while IFS= read -r line; do \
		grep -Fxq -- "$$line" $(TARGETS)/case.log || { echo "not seen: $$line"; missing=1; }; \
	done < $(TARGETS_CASE)/expected.txt; \
	[ $$missing -eq 0 ] && echo "check_targets rejects the bad runs on every expected line"

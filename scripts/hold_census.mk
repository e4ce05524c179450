# Hold buffers of both levels by stage and class, with area and power at TT on the workload
# (scripts/hold_census.tcl, scripts/hold_census.py). The power comes from sign-off's power
# check of the same layout: power/instances.tsv of each level's run.

HOLD_CENSUS ?= $(BUILD)/hold_census
CENSUS_SLICE_POWER ?= $(BUILD)/signoff/port_slice/power/instances.tsv
CENSUS_TOP_POWER ?= $(BUILD)/signoff/artery_xbar/power/instances.tsv
# stage databases in stage order, as NAME=DATABASE; a hold buffer counts to the first that holds it
CENSUS_SLICE_STAGES ?= cts=$(SLICE)/7_cts.odb global_route=$(SLICE)/8_global_route.odb
CENSUS_TOP_STAGES ?= cts=$(TOP)/7_cts.odb global_route=$(TOP)/8_global_route.odb routed=$(TOP)/10_repair_routed.odb
CENSUS_SLICE_FINAL ?= $(SLICE_FINAL_ODB)
CENSUS_TOP_FINAL ?= $(TOP_FINAL_ODB)

.PHONY: hold-census hold-census-slice hold-census-top hold-census-case

hold-census: hold-census-slice hold-census-top

# design, final database, stages, power table
define census
	@mkdir -p $(HOLD_CENSUS)/$(1)
	@CENSUS_DB=$(2) CENSUS_OUT=$(HOLD_CENSUS)/$(1)/final.tsv $(call pnr_stage,scripts/hold_census.tcl,$(HOLD_CENSUS)/$(1)/final.log)
	@for entry in $(3); do \
		name=$${entry%%=*}; db=$${entry#*=}; \
		CENSUS_DB=$$db CENSUS_NAMES_ONLY=1 CENSUS_OUT=$(HOLD_CENSUS)/$(1)/$$name.names \
			$(call pnr_stage,scripts/hold_census.tcl,$(HOLD_CENSUS)/$(1)/$$name.log) || exit 1; \
	done
	@scripts/hold_census.py --design $(1) --final $(HOLD_CENSUS)/$(1)/final.tsv \
		$(foreach entry,$(3),--stage $(firstword $(subst =, ,$(entry)))=$(HOLD_CENSUS)/$(1)/$(firstword $(subst =, ,$(entry))).names) \
		--power $(4) --out $(HOLD_CENSUS)/$(1).txt
endef

hold-census-slice:
	$(call census,port_slice,$(CENSUS_SLICE_FINAL),$(CENSUS_SLICE_STAGES),$(CENSUS_SLICE_POWER))

hold-census-top:
	$(call census,artery_xbar,$(CENSUS_TOP_FINAL),$(CENSUS_TOP_STAGES),$(CENSUS_TOP_POWER))

# The summary must refuse a power table of another layout, a buffer of no stage and a line
# that it cannot read; each bad input below must end with 1 and its message.
hold-census-case:
	@mkdir -p $(HOLD_CENSUS)/case; missing=0; \
	while IFS='|' read -r name final stages power message; do \
		status=0; scripts/hold_census.py --design $$name --final tests/cases/hold_census/$$final \
			$$(for s in $$stages; do echo --stage $${s%%=*}=tests/cases/hold_census/$${s#*=}; done) \
			--power tests/cases/hold_census/$$power --out $(HOLD_CENSUS)/case/$$name.txt \
			> $(HOLD_CENSUS)/case/$$name.log 2>&1 || status=$$?; \
		if [ $$status -ne 1 ] || ! grep -qF "$$message" $(HOLD_CENSUS)/case/$$name.log; then \
			echo "hold_census: case $$name ended with $$status, without '$$message'"; missing=1; fi; \
	done < tests/cases/hold_census/cases.txt; \
	[ $$missing -eq 0 ] && echo "hold_census refuses every bad input as expected"

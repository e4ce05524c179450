# The bridge's region lookup compares by trees (rtl/top/region_table.v). Its equivalence with the
# release 1.0.1 form, which compares by chains (tests/cases/region_lookup/region_table_chain.v),
# and the same check on bad copies, each of which must fail: one whose select lets the
# highest-numbered region win, and the mutant that survived sign-off's bench in run t39 (a lower
# half's "above" stuck at 1 in one node of region 2's base compare).

REGION_LOOKUP := $(BUILD)/region_lookup
REGION_LOOKUP_CASES := highest_wins base_above_stuck

.PHONY: region-lookup-equiv region-lookup-equiv-case

region-lookup-equiv:
	@tools/region_lookup_equivalence.sh rtl/top/region_table.v $(REGION_LOOKUP)/equiv

region-lookup-equiv-case:
	@rm -rf $(REGION_LOOKUP)/case && mkdir -p $(REGION_LOOKUP)/case
	@for name in $(REGION_LOOKUP_CASES); do \
	  patch --batch --fuzz=0 -s -o $(REGION_LOOKUP)/case/$$name.v rtl/top/region_table.v \
	    < tests/cases/region_lookup/$$name.patch || exit 1; \
	  if tools/region_lookup_equivalence.sh $(REGION_LOOKUP)/case/$$name.v $(REGION_LOOKUP)/case/$$name \
	    > $(REGION_LOOKUP)/case/$$name.log 2>&1; then \
	    echo "region-lookup-equiv-case FAIL: the bad copy $$name passed"; exit 1; \
	  fi; \
	  tail -1 $(REGION_LOOKUP)/case/$$name.log; \
	done; echo "region-lookup-equiv-case pass"

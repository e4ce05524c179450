# The bridge's region lookup compares by trees (rtl/top/region_table.v). Its equivalence with the
# release 1.0.1 form, which compares by chains (tests/cases/region_lookup/region_table_chain.v),
# and the same check on a copy whose select lets the highest-numbered region win, which must fail.

REGION_LOOKUP := $(BUILD)/region_lookup

.PHONY: region-lookup-equiv region-lookup-equiv-case

region-lookup-equiv:
	@tools/region_lookup_equivalence.sh rtl/top/region_table.v $(REGION_LOOKUP)/equiv

region-lookup-equiv-case:
	@rm -rf $(REGION_LOOKUP)/case && mkdir -p $(REGION_LOOKUP)/case
	@patch --batch --fuzz=0 -s -o $(REGION_LOOKUP)/case/region_table.v rtl/top/region_table.v \
	  < tests/cases/region_lookup/highest_wins.patch
	@if tools/region_lookup_equivalence.sh $(REGION_LOOKUP)/case/region_table.v $(REGION_LOOKUP)/case/work \
	  > $(REGION_LOOKUP)/case/run.log 2>&1; then \
	  echo "region-lookup-equiv-case FAIL: a table whose highest-numbered region wins passed"; false; \
	else tail -1 $(REGION_LOOKUP)/case/run.log; echo "region-lookup-equiv-case pass"; fi

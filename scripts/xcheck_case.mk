# the four-state check must reject each copy of the RTL that a case generator breaks
XCHECK_CASE := $(BUILD)/xcase
XCHECK_CASE_INPUTS := tests/cases/xcheck

# case name and the RTL file that its generator rewrites
XCHECK_CASES := drop_pready_reset:rtl/top/apb_regs.v drop_awvalid_reset:rtl/slice/slice_axi_manager.v

.PHONY: xcheck-case

# Each copy runs through the xcheck target itself, with its build folder moved
# to the copy's. Its file list is marked old there, so that it is not rebuilt
# from the unchanged RTL. Every case runs before the verdict, which fails if
# any copy passed or missed a line of its expected file.
xcheck-case:
	@failed=0; \
	for entry in $(XCHECK_CASES); do \
	  name=$${entry%%:*}; source=$${entry#*:}; folder=$(XCHECK_CASE)/$$name; \
	  expected=$(XCHECK_CASE_INPUTS)/$$name.expected; \
	  echo "case $$name"; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  cp -R rtl $$folder/rtl; \
	  if ! $(XCHECK_CASE_INPUTS)/$$name $$source $$folder/$$source; then \
	    echo "$$name: generator failed"; failed=1; continue; \
	  fi; \
	  printf '%s\n' -I$$folder/rtl $(TB_SOURCES) $(TB_CELLS) $(patsubst rtl/%,$$folder/rtl/%,$(DUT_SOURCES)) \
	    > $$folder/files.f; \
	  status=0; $(MAKE) --no-print-directory xcheck TB_BUILD=$$folder XCHECK_FILES=$$folder/files.f \
	    -o $$folder/files.f > $$folder/xcheck.out 2>&1 || status=$$?; cat $$folder/xcheck.out; \
	  if [ $$status -eq 0 ]; then echo "$$name: xcheck passed the broken copy"; failed=1; continue; fi; \
	  if [ ! -f $$folder/xcheck/xcheck.log ]; then echo "$$name: xcheck wrote no log"; failed=1; continue; fi; \
	  if [ ! -s $$expected ]; then echo "$$name: $$expected is missing or empty"; failed=1; continue; fi; \
	  missing=0; \
	  while read -r line; do \
	    grep -Exq "$$line" $$folder/xcheck/xcheck.log || { echo "$$name: not seen: $$line"; missing=1; }; \
	  done < $$expected; \
	  if [ $$missing -ne 0 ]; then failed=1; continue; fi; \
	  echo "$$name: rejected as expected"; \
	done; \
	test $$failed -eq 0

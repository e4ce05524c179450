# Unit bench of the manager-side outstanding table's order lists (tests/unit/manager_ott_lists_tb.sv)
# in the simulator, on the RTL and on its cases: copies with mutants that survived sign-off's bench,
# each of which must fail it with a MISMATCH line. list_tail_stuck is 'append_list == list[3:0]' stuck
# at 1 in the logic of list_tail (the 1.12 GHz grade's revision), and read_head_pop_stuck is pop stuck
# at 1 in 'pop & (pop_list == append_list)' in the logic of read_head_base (the partition at 943 ps).
# A run passes only when the simulator exits 0, the log's verdict is LISTS PASS and no line starts
# with MISMATCH.

OTT_LISTS := $(BUILD)/manager_ott_lists
OTT_LISTS_BENCH := rtl/slice/slice_fifo.v rtl/lib/rf_32x46.v rtl/macros/fakeregfile_32x46.v \
	tests/unit/manager_ott_lists_tb.sv
OTT_LISTS_CASES := tests/cases/manager_ott/list_tail_stuck.patch tests/cases/manager_ott/read_head_pop_stuck.patch

# one run: the table's source, the run's folder; prints the verdict line, returns the simulator's status
ott_lists_run = mkdir -p $(2) && printf '%s\n' $(1) $(OTT_LISTS_BENCH) > $(2)/files.f \
	&& $(SIM_RUN) -f $(2)/files.f --top manager_ott_lists_tb --seed 1 > $(2)/run.log 2>&1

.PHONY: ott-lists ott-lists-case

ott-lists:
	@rm -rf $(OTT_LISTS)/rtl; status=0; $(call ott_lists_run,rtl/slice/slice_manager_ott.v,$(OTT_LISTS)/rtl) || status=$$?; \
	grep -E '^[0-9]+ cycles' $(OTT_LISTS)/rtl/run.log; \
	if [ $$status -eq 0 ] && grep -qx 'LISTS PASS' $(OTT_LISTS)/rtl/run.log && ! grep -q '^MISMATCH' $(OTT_LISTS)/rtl/run.log; then \
	  echo "ott-lists pass"; else echo "ott-lists FAIL (exit $$status, see $(OTT_LISTS)/rtl/run.log)"; false; fi

ott-lists-case:
	@for patch in $(OTT_LISTS_CASES); do \
	  name=$$(basename $$patch .patch); folder=$(OTT_LISTS)/case/$$name; rm -rf $$folder; mkdir -p $$folder; \
	  patch --batch --fuzz=0 -s -p1 -o $$folder/slice_manager_ott.v rtl/slice/slice_manager_ott.v < $$patch \
	    || { echo "ott-lists-case FAIL: $$patch does not apply"; exit 1; }; \
	  status=0; $(call ott_lists_run,$$folder/slice_manager_ott.v,$$folder) || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '^MISMATCH' $$folder/run.log || ! grep -qx 'LISTS FAIL' $$folder/run.log; then \
	    echo "ott-lists-case FAIL: the bench did not reject $$name (exit $$status, see $$folder/run.log)"; exit 1; fi; \
	  echo "$$name: $$(grep -m1 '^MISMATCH' $$folder/run.log)"; \
	done; echo "ott-lists-case pass"

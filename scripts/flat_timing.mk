# flat timing of the top with every slice in it, on the sign-off runs' views unless others are named

FLAT := $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/artery_xbar/layout/final.v
FLAT_TOP_SPEF_SS ?= $(BUILD)/signoff/artery_xbar/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(BUILD)/signoff/artery_xbar/parasitics/FF.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/signoff/port_slice/layout/final.v
FLAT_SLICE_SPEF_SS ?= $(BUILD)/signoff/port_slice/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= $(BUILD)/signoff/port_slice/parasitics/FF.spef
FLAT_CONSTRAINTS ?= $(ROOT)/constraints/artery_xbar
# setup slack that the base keeps at SS on the allocator's endpoints for the urgent-port change
FLAT_ALLOCATOR_RESERVE ?= 80
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_CASES := tests/cases/flat_timing

.PHONY: flat-timing flat-timing-case

# the sessions run one after another, each on four threads
flat-timing flat-timing-case: TOOL_THREADS := 4

# one session: mode, corner, output folder, then settings that replace the defaults.
# A failed session is listed in the folder's file 'failed', and the next one still runs.
define flat_session
	@mkdir -p $(3)/logs
	@rm -f $(3)/$(1)_$(2).summary $(3)/$(1)_$(2).rpt
	@echo "flat timing: $(1) $(2)"
	@( FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_THREADS=$(TOOL_THREADS) FLAT_VTS="$(PNR_VTS)" FLAT_VIEWS=$(FLOW_VIEWS) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
		FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF="$(FLAT_SLICE_SPEF_$(2))" \
		FLAT_SDC=$(FLAT_CONSTRAINTS)/$(1).sdc FLAT_REPORT=$(3)/$(1)_$(2).rpt \
		FLAT_SUMMARY=$(3)/$(1)_$(2).summary FLAT_ALLOCATOR_RESERVE=$(FLAT_ALLOCATOR_RESERVE) $(4) \
		$(call pnr_stage,scripts/flat_timing.tcl,$(3)/logs/$(1)_$(2).log) ) || echo "$(1) $(2)" >> $(3)/failed
endef

flat-timing: $(MACRO_VIEWS)
	@rm -f $(FLAT)/failed $(FLAT)/summary.txt
	$(call flat_session,func,SS,$(FLAT))
	$(call flat_session,func,FF,$(FLAT))
	$(call flat_session,shift,SS,$(FLAT))
	$(call flat_session,shift,FF,$(FLAT))
	@printf "%-5s %-6s %12s %12s %11s %12s %12s  %s\n" mode corner setup_wns_ps setup_tns_ps hold_wns_ps \
		allocator_ps link_skew_ps verdict > $(FLAT)/summary.txt
	@for session in $(FLAT_SESSIONS); do \
		cat $(FLAT)/$$session.summary 2>/dev/null || echo "$$session no result, see $(FLAT)/logs/$$session.log"; \
	done >> $(FLAT)/summary.txt
	@echo >> $(FLAT)/summary.txt
	@for session in $(FLAT_SESSIONS); do \
		report=$(FLAT)/$$session.rpt; \
		for check in setup hold; do \
			if line=$$(grep -m1 "^worst $$check path: " $$report 2>/dev/null); then \
				echo "$${session/_/ } $$line"; \
			else \
				echo "$${session/_/ } worst $$check path: none, $$report is missing or holds no such line"; \
				echo "$${session/_/ } worst $$check path" >> $(FLAT)/failed; \
			fi; \
		done; \
	done >> $(FLAT)/summary.txt
	@cat $(FLAT)/summary.txt
	@if [ -e $(FLAT)/failed ]; then echo "flat timing fails in $$(paste -sd, $(FLAT)/failed)"; exit 1; fi

# A case passes when its session fails and its log shows every line of the case's expected file.
# name, then the session's settings
define flat_case
	@rm -rf $(FLAT)/case/$(1)
	$(call flat_session,func,SS,$(FLAT)/case/$(1),$(2))
	@if [ ! -e $(FLAT)/case/$(1)/failed ]; then echo "flat timing case $(1): the session passed"; exit 1; fi
	@missing=0; while read -r line; do \
		grep -Eq "$$line" $(FLAT)/case/$(1)/logs/func_SS.log || { echo "flat timing case $(1): not seen: $$line"; missing=1; }; \
	done < $(FLAT_CASES)/$(1).expected; \
	[ $$missing -eq 0 ] && echo "flat timing case $(1): fails as expected"
endef

# slice 5 read with parasitics that hold its clock net alone
FLAT_NO_NETS = $(foreach index,0 1 2 3 4,$(FLAT_SLICE_SPEF_SS)) $(FLAT_CASES)/no_nets.spef \
	$(foreach index,6 7,$(FLAT_SLICE_SPEF_SS))

# the tight clock's period: far enough below the fabric's that the allocator's reserve fails
FLAT_CASE_PERIOD ?= 800

flat-timing-case: $(MACRO_VIEWS)
	@mkdir -p $(FLAT)/case
	$(call flat_case,missing_spef,FLAT_SLICE_SPEF="$(FLAT_NO_NETS)")
	$(FLAT_CASES)/tight_clock constraints/artery_xbar/func.sdc $(FLAT)/case/tight_clock.sdc $(FLAT_CASE_PERIOD)
	$(call flat_case,tight_clock,FLAT_SDC=$(FLAT)/case/tight_clock.sdc)
	$(FLAT_CASES)/slow_slice constraints/artery_xbar/func.sdc $(FLAT)/case/slow_slice.sdc u_slice2
	$(call flat_case,slow_slice,FLAT_SDC=$(FLAT)/case/slow_slice.sdc)

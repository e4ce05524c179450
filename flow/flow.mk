# layout flow of port_slice through placement, and synthesis of both levels

FLOW_VIEWS := $(BUILD)/flow/views
MACROS := fakeregfile_128x64 fakeregfile_32x46
MACRO_VIEWS := $(foreach macro,$(MACROS),$(FLOW_VIEWS)/$(macro).lib)

SLICE := $(BUILD)/port_slice
SLICE_SYNTH := $(SLICE)/synth
SLICE_SDC := constraints/port_slice/func.sdc
SLICE_RTL = $(sort $(wildcard rtl/slice/*.v)) $(sort $(wildcard rtl/lib/*.v))
SLICE_NETLIST := $(SLICE_SYNTH)/port_slice.v
SLICE_DEF := $(SLICE)/port_slice.placed.def
SLICE_PLACED := $(SLICE)/port_slice.placed.v

TOP_SYNTH := $(BUILD)/flow/artery_xbar/synth
TOP_SDC := constraints/artery_xbar/func.sdc
TOP_RTL = $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/slice/*.v)) $(sort $(wildcard rtl/lib/*.v))

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
SLICE_SETTINGS := flow/port_slice/settings.tcl

# layout cells: SLVT only where repair needs it, since the specification caps it at 32 % of cells
PNR_VTS := RVT LVT SLVT

.PHONY: synth synth-slice synth-top place shift-timing eqcheck check-floorplan check-floorplan-case picture flow-ci \
	place-slice-checked equiv-slice FORCE
.DELETE_ON_ERROR:

synth: synth-slice synth-top
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_SYNTH)/artery_xbar.v
place: $(SLICE)/6_place.odb
shift-timing: $(SLICE)/reports/shift.wns
picture: $(SLICE)/port_slice.placed.png
flow-ci: place shift-timing eqcheck check-floorplan check-floorplan-case

# the names of the CI steps
place-slice-checked: place shift-timing check-floorplan-case
equiv-slice: eqcheck

# A stage reruns only when the content of its inputs changes. Each key is a sum over the inputs
# and the key of the stage before, and is rewritten only when that sum changes.
define update_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(KEY_SETTINGS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# tool settings that change results without touching a file
KEY_SETTINGS = $(SYNTH_VTS) / $(PNR_VTS)

# run-time macro views
$(MACRO_VIEWS) &: flow/common/macro_views.tcl
	tclsh flow/common/macro_views.tcl $(FLOW_VIEWS) $(MACROS)

# synthesis
$(SLICE)/keys/synth: FORCE $(SLICE_RTL) rtl/artery_config.vh $(SLICE_SDC) tools/synth.tcl $(MACRO_VIEWS)
	$(update_key)
$(SLICE_NETLIST): $(SLICE)/keys/synth
	@echo "synthesis: port_slice"
	@$(call synthesize,port_slice,$(SLICE_SYNTH),$(SLICE_SDC),,$(SLICE_RTL))

$(BUILD)/flow/artery_xbar/keys/synth: FORCE $(TOP_RTL) rtl/artery_config.vh $(TOP_SDC) tools/synth.tcl $(MACRO_VIEWS)
	$(update_key)
$(TOP_SYNTH)/artery_xbar.v: $(BUILD)/flow/artery_xbar/keys/synth
	@echo "synthesis: artery_xbar, port_slice as a black box"
	@$(call synthesize,artery_xbar,$(TOP_SYNTH),$(TOP_SDC),port_slice,$(TOP_RTL))

# layout stages of port_slice, each from the database of the one before
SLICE_ENV = FLOW_ROOT=$(ROOT) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_DESIGN=port_slice FLOW_THREADS=$(TOOL_THREADS) \
	FLOW_VTS="$(PNR_VTS)" FLOW_SDC=$(ROOT)/$(SLICE_SDC) FLOW_REPORTS=$(SLICE)/reports \
	FLOW_DEF=$(SLICE_DEF) FLOW_NETLIST=$(SLICE_PLACED) FLOW_HOOK=$(FLOW_HOOK)

define run_stage
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	@echo "layout: $(1)"
	@$(SLICE_ENV) FLOW_IN=$(2) FLOW_OUT=$@ $(if $(3),FLOW_SDC=$(3)) \
		$(call pnr_stage,flow/port_slice/$(1).tcl,$(SLICE)/logs/$(1).log)
endef

$(SLICE)/keys/floorplan: FORCE $(SLICE)/keys/synth $(SLICE_NETLIST) flow/port_slice/floorplan.tcl $(SLICE_SETTINGS) $(FLOW_COMMON) $(SLICE_SDC)
	$(update_key)
$(SLICE)/1_floorplan.odb: $(SLICE)/keys/floorplan
	$(call run_stage,floorplan,$(SLICE_NETLIST))

$(SLICE)/keys/pdn: FORCE $(SLICE)/keys/floorplan flow/port_slice/pdn.tcl $(SLICE_SETTINGS) $(FLOW_COMMON)
	$(update_key)
$(SLICE)/2_pdn.odb: $(SLICE)/keys/pdn | $(SLICE)/1_floorplan.odb
	$(call run_stage,pdn,$(SLICE)/1_floorplan.odb)

$(SLICE)/keys/scan: FORCE $(SLICE)/keys/pdn flow/port_slice/scan_swap.tcl $(SLICE_SETTINGS) $(FLOW_COMMON)
	$(update_key)
$(SLICE)/3_scan.odb: $(SLICE)/keys/scan | $(SLICE)/2_pdn.odb
	$(call run_stage,scan_swap,$(SLICE)/2_pdn.odb)

$(SLICE)/keys/place_initial: FORCE $(SLICE)/keys/scan flow/port_slice/place_initial.tcl $(SLICE_SETTINGS) $(FLOW_COMMON)
	$(update_key)
$(SLICE)/4_place_initial.odb: $(SLICE)/keys/place_initial | $(SLICE)/3_scan.odb
	$(call run_stage,place_initial,$(SLICE)/3_scan.odb)

$(SLICE)/keys/stitch: FORCE $(SLICE)/keys/place_initial flow/port_slice/stitch.tcl $(SLICE_SETTINGS) $(FLOW_COMMON)
	$(update_key)
$(SLICE)/5_stitch.odb: $(SLICE)/keys/stitch | $(SLICE)/4_place_initial.odb
	$(call run_stage,stitch,$(SLICE)/4_place_initial.odb)

$(SLICE)/keys/place: FORCE $(SLICE)/keys/stitch flow/port_slice/place.tcl $(SLICE_SETTINGS) $(FLOW_COMMON)
	$(update_key)
$(SLICE)/6_place.odb: $(SLICE)/keys/place | $(SLICE)/5_stitch.odb
	$(call run_stage,place,$(SLICE)/5_stitch.odb)
	@cat $(SLICE)/reports/place.summary
	@mkdir -p $(BUILD)/flow
	@{ date -u +%FT%TZ | tr '\n' ' '; tr '\n' ' ' < $(SLICE)/reports/place.summary; \
		$(call pnr_overflow,$(SLICE)/logs/place.log); } >> $(BUILD)/flow/runs.txt

$(SLICE_DEF) $(SLICE_PLACED): $(SLICE)/6_place.odb

# the placed partition under the shift-mode constraints
$(SLICE)/keys/shift: FORCE $(SLICE)/keys/place flow/port_slice/shift_timing.tcl constraints/port_slice/shift.sdc $(FLOW_COMMON)
	$(update_key)
$(SLICE)/reports/shift.wns: $(SLICE)/keys/shift | $(SLICE)/6_place.odb
	$(call run_stage,shift_timing,$(SLICE)/6_place.odb,$(ROOT)/constraints/port_slice/shift.sdc)
	@cat $@

# picture of the placed partition, drawn by OpenROAD from the DEF
$(SLICE)/port_slice.placed.png: $(SLICE_DEF) flow/common/picture.tcl
	@echo "picture: port_slice"
	@cd $(SLICE) && QT_QPA_PLATFORM=offscreen FLOW_VTS="$(PNR_VTS)" FLOW_DEF=$(SLICE_DEF) FLOW_IMAGE=$@ \
		openroad -exit -no_init -no_splash -threads $(TOOL_THREADS) $(ROOT)/flow/common/picture.tcl > $(SLICE)/logs/picture.log 2>&1

# equivalence of the placed netlist with the RTL
eqcheck: $(SLICE)/eqcheck/passed
$(SLICE)/eqcheck/passed: $(SLICE_PLACED)
	@rm -f $@
	@echo "equivalence: placed port_slice against its RTL"
	@$(call equivalence,port_slice,$(SLICE_PLACED),$(SLICE_SYNTH),$(SLICE)/eqcheck)
	@touch $@

# floorplan and scan targets of the placed partition
check-floorplan: $(SLICE_DEF)
	scripts/check_floorplan $(SLICE_DEF) $(SLICE_SETTINGS)

# the floorplan check must reject a floorplan that breaks its rules
check-floorplan-case:
	@mkdir -p $(BUILD)/flow; status=0; scripts/check_floorplan tests/cases/check_floorplan/bad_floorplan.def $(SLICE_SETTINGS) \
		> $(BUILD)/flow/check_floorplan_case.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_floorplan ended with $$status on the bad floorplan, not 1"; exit 1; fi; \
	missing=0; while read -r name; do \
		grep -q "^FAIL: $$name:" $(BUILD)/flow/check_floorplan_case.log || { echo "not rejected: $$name"; missing=1; }; \
	done < tests/cases/check_floorplan/expected_failures.txt; \
	[ $$missing -eq 0 ] && echo "check_floorplan rejects the bad floorplan on every expected check"

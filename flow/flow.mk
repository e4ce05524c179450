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

# enables of the partition's registers become clock gates of this cell in synthesis
SLICE_CLOCK_GATE ?= ICGx1_ASAP7_75t_R

# layout cells: SLVT only where repair needs it, since the specification caps it at 32 % of cells
PNR_VTS := RVT LVT SLVT

.PHONY: synth synth-slice synth-top place shift-timing equiv check-floorplan check-floorplan-case picture picture-final flow-ci \
	place-slice-checked equiv-slice cts global-route route final gds FORCE
.DELETE_ON_ERROR:

synth: synth-slice synth-top
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_SYNTH)/artery_xbar.v
place: $(SLICE)/6_place.odb
shift-timing: $(SLICE)/reports/shift.wns
picture: $(SLICE)/port_slice.placed.png
flow-ci: place shift-timing equiv check-floorplan check-floorplan-case

# the names of the CI steps
place-slice-checked: place shift-timing check-floorplan-case
equiv-slice: equiv

# A stage reruns only when the content of its inputs changes. Each key is a sum over the inputs
# and the key of the stage before, and is rewritten only when that sum changes.
define update_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(KEY_SETTINGS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# tool settings that change results without touching a file
KEY_SETTINGS = $(SYNTH_VTS) / $(PNR_VTS) / $(SLICE_CLOCK_GATE)

# run-time macro views
$(MACRO_VIEWS) &: flow/common/macro_views.tcl
	tclsh flow/common/macro_views.tcl $(FLOW_VIEWS) $(MACROS)

# synthesis
$(SLICE)/keys/synth: FORCE $(SLICE_RTL) rtl/artery_config.vh $(SLICE_SDC) tools/synth.tcl $(MACRO_VIEWS)
	$(update_key)
$(SLICE_NETLIST): $(SLICE)/keys/synth
	@echo "synthesis: port_slice"
	@$(call synthesize,port_slice,$(SLICE_SYNTH),$(SLICE_SDC),,$(SLICE_RTL),$(SLICE_CLOCK_GATE))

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
	@$(SLICE_ENV) FLOW_IN=$(2) FLOW_OUT=$@ $(if $(3),FLOW_SDC=$(3)) $(4) \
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

# pictures of the placed and the routed partition, drawn by OpenROAD from the DEF, in um a pixel
draw_slice = cd $(SLICE) && QT_QPA_PLATFORM=offscreen FLOW_VTS="$(PNR_VTS)" FLOW_DEF=$(1) FLOW_IMAGE=$@ FLOW_RESOLUTION=$(2) \
	openroad -exit -no_init -no_splash -threads $(TOOL_THREADS) $(ROOT)/flow/common/picture.tcl > $(SLICE)/logs/picture.log 2>&1

$(SLICE)/port_slice.placed.png: $(SLICE_DEF) flow/common/picture.tcl
	@echo "picture: port_slice"
	@$(call draw_slice,$(SLICE_DEF),0.06)

picture-final: $(SLICE)/port_slice.final.png
$(SLICE)/port_slice.final.png: $(SLICE_FINAL_DEF) flow/common/picture.tcl
	@echo "picture: routed port_slice"
	@$(call draw_slice,$(SLICE_FINAL_DEF),0.2)

# equivalence of the placed netlist with the RTL
equiv: $(SLICE)/equiv/passed
$(SLICE)/equiv/passed: $(SLICE_PLACED)
	@rm -f $@
	@echo "equivalence: placed port_slice against its RTL"
	@$(call equivalence,port_slice,$(SLICE_PLACED),$(SLICE_SYNTH),$(SLICE)/equiv)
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

# clock tree, routing and the final views. From the tree on, hold is repaired at the fast corner
# too, and port delays count from the mean clock arrival of the built tree.
CORNER_ENV = FLOW_CORNERS="SS FF"
BACKEND_ENV = $(CORNER_ENV) FLOW_TREE_BUILT=1
SLICE_FINAL_ODB := $(SLICE)/port_slice.final.odb
SLICE_FINAL_DEF := $(SLICE)/port_slice.final.def
SLICE_FINAL_NETLIST := $(SLICE)/port_slice.final.v
SLICE_GDS := $(SLICE)/port_slice.gds

cts: $(SLICE)/7_cts.odb
global-route: $(SLICE)/8_global_route.odb
route: $(SLICE)/9_route.odb
final: $(SLICE_FINAL_ODB)
gds: $(SLICE_GDS)

# one line of runs.txt: time, stage, then the stage's summary
define record_run
	@mkdir -p $(BUILD)/flow
	@{ date -u +%FT%TZ | tr '\n' ' '; echo -n "$(1) "; tr '\n' ' ' < $(SLICE)/reports/$(1).summary; echo; } >> $(BUILD)/flow/runs.txt
endef

$(SLICE)/keys/cts: FORCE $(SLICE)/keys/place flow/port_slice/cts.tcl $(SLICE_SETTINGS) $(FLOW_COMMON)
	$(update_key)
$(SLICE)/7_cts.odb: $(SLICE)/keys/cts | $(SLICE)/6_place.odb
	$(call run_stage,cts,$(SLICE)/6_place.odb,,$(CORNER_ENV))
	$(call record_run,cts)

$(SLICE)/keys/global_route: FORCE $(SLICE)/keys/cts flow/port_slice/global_route.tcl $(SLICE_SETTINGS) $(FLOW_COMMON)
	$(update_key)
$(SLICE)/8_global_route.odb: $(SLICE)/keys/global_route | $(SLICE)/7_cts.odb
	$(call run_stage,global_route,$(SLICE)/7_cts.odb,,$(BACKEND_ENV))
	$(call record_run,global_route)

$(SLICE)/keys/route: FORCE $(SLICE)/keys/global_route flow/port_slice/route.tcl $(SLICE_SETTINGS) $(FLOW_COMMON)
	$(update_key)
$(SLICE)/9_route.odb: $(SLICE)/keys/route | $(SLICE)/8_global_route.odb
	$(call run_stage,route,$(SLICE)/8_global_route.odb,,$(BACKEND_ENV))
	$(call record_run,route)

$(SLICE)/keys/final: FORCE $(SLICE)/keys/route flow/port_slice/finish.tcl $(SLICE_SETTINGS) $(FLOW_COMMON)
	$(update_key)
$(SLICE_FINAL_ODB): $(SLICE)/keys/final | $(SLICE)/9_route.odb
	$(call run_stage,finish,$(SLICE)/9_route.odb,,$(BACKEND_ENV) FLOW_DEF=$(SLICE_FINAL_DEF) FLOW_NETLIST=$(SLICE_FINAL_NETLIST))
	$(call record_run,final)

$(SLICE_FINAL_DEF) $(SLICE_FINAL_NETLIST): $(SLICE_FINAL_ODB)

# GDS: the routed DEF with the kit's drawn cells. The register files have no drawn view and stay
# empty cells, which sign-off takes as black boxes.
SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SLICE_CELL_GDS = $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(SLICE_GDS): $(SLICE_FINAL_ODB) $(SLICE_FINAL_DEF) flow/common/gds.py
	@echo "gds: port_slice"
	@klayout -zz -r flow/common/gds.py -rd design=$(SLICE_FINAL_DEF) -rd top=port_slice \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(SLICE_LEFS)" -rd cells="$(SLICE_CELL_GDS)" \
		-rd allow_empty='fakeregfile_.*' -rd out=$(SLICE)/port_slice.partial.gds > $(SLICE)/logs/gds.log 2>&1 \
		|| { tail -20 $(SLICE)/logs/gds.log; exit 1; }
	@mv $(SLICE)/port_slice.partial.gds $@

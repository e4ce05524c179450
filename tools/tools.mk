# tool commands of the flow; flow/flow.mk holds the targets

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

TOOL_THREADS := 8

# synthesis: top, output folder, constraints, black boxes, sources, and the clock gate cell for
# enables that synthesis turns into gates (none keeps the enable muxes). The sources are read from a copy in
# the output folder, which the equivalence check then takes as its reference, so that an edit made
# while the flow runs cannot set the netlist against other RTL.
SYNTH_VTS := RVT LVT

synthesize = rm -rf $(2)/sources $(2)/hints && mkdir -p $(2)/sources && cp --parents $(5) rtl/artery_config.vh $(2)/sources \
	&& SYNTH_THREADS=$(TOOL_THREADS) SYNTH_VTS="$(SYNTH_VTS)" SYNTH_CLOCK_GATE=$(6) \
	gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" \
	$(FLOW_VIEWS) $(2)/sources/rtl $(addprefix $(2)/sources/,$(5)) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }; grep -E 'FLOW-04[0-2]' $(2)/synth.log

# final density overflow of the last global placement in a log
pnr_overflow = grep -o 'Final overflow: [0-9.]*' $(1) | tail -1 | sed 's/Final overflow:/overflow/'

# layout: one stage script, its log, then the log screened for warnings that the flow treats as errors
pnr_stage = laypnr -exit -no_init -no_splash -threads $(TOOL_THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	|| { grep -E 'ERROR|Error' $(2) | tail -5; exit 1; }; tools/hooks/screen_log.sh $(2)

# equivalence of a netlist with the RTL copy of its synthesis: top, netlist, synthesis folder, work folder
equivalence = FLOW_VIEWS=$(FLOW_VIEWS) tools/hooks/equivalence.sh $(1) $(2) $(3) $(4) $(TOOL_THREADS)

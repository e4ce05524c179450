# equivalence of the top against its RTL, with the slices as black boxes and every clock listed:
# top, netlist, synthesis folder, work folder, black boxes, clocks
equivalence_top = FLOW_VIEWS=$(FLOW_VIEWS) tools/hooks/equivalence_top.sh $(1) $(2) $(3) $(4) $(TOOL_THREADS) "$(5)" "$(6)"

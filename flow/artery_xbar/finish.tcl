source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl

suppress_message STA 3793

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

set violations [router_markers $::env(FLOW_REPORTS)/final.drc]
set faults [check_wiring]
if {$violations > 0 || $faults > 0} {
    error "final: $violations router violations and $faults wiring faults"
}

# the views are written before extraction, which drops the router's patches
write_db $::env(FLOW_OUT)
write_def $::env(FLOW_DEF)
write_verilog -remove_cells $fill_cells $::env(FLOW_NETLIST)

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage final extracted
report_wire_length -summary > $::env(FLOW_REPORTS)/final.wires
write_summary $::env(FLOW_REPORTS)/final.summary

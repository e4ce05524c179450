source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl

set_routing_layers -signal $routing_layers -clock $clock_layers
read_guides [file rootname $::env(FLOW_IN)].guide

# cell pins are on M1 and are reached by vias inside them
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -droute_end_iter $route_iterations -output_drc $::env(FLOW_REPORTS)/route.drc -verbose 1

# antennas: diodes and a second route only where the rules find a fault
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/route.antenna]
if {$antennas > 0} {
    repair_antennas
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
        -droute_end_iter $route_iterations -output_drc $::env(FLOW_REPORTS)/route_antenna.drc -verbose 1
    set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/route.antenna]
}

set violations [router_markers $::env(FLOW_REPORTS)/route_check.drc]
set faults [check_wiring]
puts "route: $violations router violations, $antennas antenna violations, $faults wiring faults"
set out [open $::env(FLOW_REPORTS)/route.summary w]
puts $out "violations $violations"
puts $out "antennas $antennas"
puts $out "wiring $faults"
close $out

write_db $::env(FLOW_OUT)

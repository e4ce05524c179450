source $::env(FLOW_ROOT)/flow/common/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/port_slice/settings.tcl

# routing resources
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer

global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $::env(FLOW_REPORTS)/global_route.congestion.rpt
report_stage global_route_initial global_routing

# repair on global-route parasitics, then the touched nets are routed again
global_route -start_incremental
repair_slew_and_load
repair_timing -setup_margin $route_setup_margin -hold_margin $hold_margin -skip_last_gasp
detailed_placement
global_route -end_incremental

check_placement -verbose
check_macros
global_connect
check_supplies

report_stage global_route global_routing
write_summary $::env(FLOW_REPORTS)/global_route.summary
write_db $::env(FLOW_OUT)
write_guides [file rootname $::env(FLOW_OUT)].guide

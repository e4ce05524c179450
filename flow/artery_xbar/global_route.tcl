source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/procs.tcl
set_repair_price

suppress_message STA 3793

# signals on M2 to M7 and cell pins reached on M1, the supply on M8 and M9
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
puts "global route: [route_long_nets_high $long_net_span $long_net_layers] long nets on $long_net_layers"

global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $::env(FLOW_REPORTS)/global_route.congestion.rpt
report_stage global_route_initial global_routing

# Repair on the global routes, and the touched nets routed again. repair_design here also sharpens
# nets over the slices against crosstalk (about 4,400 buffers), but without it the routed
# test_mode net to the slices broke the slew limit by up to 414 ps.
global_route -start_incremental
estimate_parasitics -global_routing
port_delays_on_parasitics
puts "global route: allocator reserve on [reserve_allocator_slack] clock pins"
repair_slew_and_load

# Setup only. The global routes put the top's mean clock arrival 76 ps later at SS than the
# extraction after routing does (505 against 429 ps), while the slices' clock pins hardly move, so
# hold repair here added 8,600 buffers on link inputs that met hold once routed. Hold is mended
# after routing instead, on the extracted wires (repair_routed.tcl).
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
puts "global route: [join_groups] new cells in the west and centre groups"
detailed_placement
global_route -end_incremental

check_placement -verbose
check_macros
global_connect
check_supplies

release_allocator_slack
report_stage global_route global_routing
write_summary $::env(FLOW_REPORTS)/global_route.summary
write_db $::env(FLOW_OUT)
write_guides [file rootname $::env(FLOW_OUT)].guide

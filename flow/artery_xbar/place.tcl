source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/procs.tcl
set_repair_price

# each slice's port_id pins are tied to its port number by design, which the slice
# models warn of in every timing check
suppress_message STA 3793
check_constraints

# timing-driven placement
set_routing_layers -signal $routing_layers
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# port buffers and wide nets, new cells in their groups
buffer_ports -buffer_cell $port_buffer
repair_design -case_ports
puts "place: [join_groups] new cells in the west and centre groups"
detailed_placement

# setup repair, aiming at the allocator's reserve. far misses must not stop the ends within reach
estimate_parasitics -placement
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin $setup_margin
repair_design -case_ports
puts "place: [join_groups] new cells in the west and centre groups"
detailed_placement
check_placement -verbose
check_supplies

report_stage place

# allocator reserve for the urgent-port change
proc data_pins {patterns} {
    get_pins [lmap pattern $patterns {string cat $pattern /D}]
}

proc report_endpoints {file label patterns} {
    set pins [data_pins $patterns]
    set worst {}
    set short 0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 80} {
            incr short
        }
    }
    if {$worst eq ""} {
        error "no register data pins match $patterns"
    }
    set out [open $file a]
    puts $out [format "%-18s %5d endpoints, worst %7.1f ps, %5d under 80 ps" $label [llength $pins] $worst $short]
    close $out
}

set allocator $allocator_patterns
set endpoints $::env(FLOW_REPORTS)/place.endpoints
file delete $endpoints
report_endpoints $endpoints allocator $allocator
report_endpoints $endpoints "crossbar outputs" {g_output*}
report_endpoints $endpoints "input ports" {g_input*}
report_endpoints $endpoints bridge {u_bridge*}
report_checks -path_delay max -to [data_pins $allocator] -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap} -digits 1 > $::env(FLOW_REPORTS)/place.allocator

# routing estimate
check_routability -report_file $::env(FLOW_REPORTS)/place.congestion

write_summary $::env(FLOW_REPORTS)/place.summary
write_db $::env(FLOW_OUT)
write_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_NETLIST)

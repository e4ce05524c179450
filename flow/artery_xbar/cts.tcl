source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/procs.tcl
set_repair_price

suppress_message STA 3793
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The slices are sinks of the top's tree. Their timing views carry the insertion delay of the
# slice's own tree (max_clock_tree_path), and the tree builder reaches each slice's clock pin
# that much earlier than the top's registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# trunk buffers that legalizing pushed across a fence, back on their tree's path (procs.tcl)
for {set round 0} {$round < 3} {incr round} {
    set moved [place_trunk_buffers $clock_trunk_detour]
    if {![llength $moved]} {
        break
    }
    puts "clock tree: trunk buffers moved, with the wire saved in um: $moved"
}

# port delays count from the mean arrival at the registers, which exists only now
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "clock tree: allocator reserve on [reserve_allocator_slack] clock pins"
estimate_parasitics -placement

# The tree builder balances each slice by its latest clock pin inside (max_clock_tree_path, the
# register files), which leaves the slice's flops well ahead of the top's registers and costs a
# hold buffer on every link bit into the top. Buffers ahead of each slice's clock pin then bring
# its earliest registers (min_clock_tree_path) near the top's mean at the slow corner.
set added [align_slice_clocks $::env(FLOW_BLOCK_VIEWS)/port_slice_ss.lib $slice_clock_buffer $slice_clock_lead]
puts "clock tree: buffers ahead of the slices' clock pins: $added"

# The bridge sits at the west edge, next to the clock's entry, so its port registers are
# clocked up to 87 ps before the mean that the AHB port delays count from (run t23).
set added [align_port_registers $port_register_ports $port_register_buffer $port_register_lead]
puts "clock tree: buffers ahead of early port registers: $added"
report_clock_skew -digits 1 > $::env(FLOW_REPORTS)/cts.skew
report_clock_latency -digits 1 >> $::env(FLOW_REPORTS)/cts.skew

# the chains again, in the order of the tree (common procs.tcl), before any hold repair
lassign [restitch_by_tree [concat $scan_clk_chains [list $scan_pclk_chain]] ff $scan_arrival_window $scan_keep_ends \
    $::env(FLOW_REPORTS)/scan_chains.rpt] \
    before after leaves swept length_before length_after
puts "clock tree: shift paths across clock leaves $before before, $after after, over $leaves leaves; $swept buffers swept"
set out [open $::env(FLOW_REPORTS)/cts.restitch w]
puts $out "crossings_before $before"
puts $out "crossings_after $after"
puts $out "leaves $leaves"
puts $out "swept $swept"
puts $out "length_before_um $length_before"
puts $out "length_after_um $length_after"
close $out
estimate_parasitics -placement
port_delays_on_parasitics
reserve_allocator_slack

# slew and load, the scan enable tree included, then setup at the slow corner and hold at both,
# hold with the library's hold cells (common procs.tcl)
repair_slew_and_load
repair_timing -setup -setup_margin $setup_margin
set outputs [hold_left_to_signoff]
set_false_path -hold -to $outputs
repair_hold -setup_margin $setup_margin -hold_margin $hold_margin
unset_path_exceptions -hold -to $outputs
puts "clock tree: hold cells [hold_cell_counts]"
puts "clock tree: [join_groups] new cells in the west and centre groups"
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

lassign [scan_enable_tree] buffers depth widest
puts "clock tree: scan_en tree of $buffers buffers, $depth levels, widest fanout $widest"
if {$widest > $scan_enable_fanout} {
    error "clock tree: a scan_en net drives $widest loads, over $scan_enable_fanout"
}

# clock arrival at each slice against the mean at the top's registers
set out [open $::env(FLOW_REPORTS)/cts.slices w]
foreach corner [lmap scene [sta::scenes] {$scene name}] {
    puts $out [format "%-3s top registers, mean   %6.1f ps" $corner [mean_clock_arrival clk $corner]]
    foreach slice [instances_of port_slice 8] {
        set pin [$slice getName]/clk
        puts $out [format "%-3s %-9s clock pin %6.1f ps" $corner [$slice getName] [clock_pin_arrival $pin $corner]]
    }
}
close $out

release_allocator_slack
report_stage cts
write_summary $::env(FLOW_REPORTS)/cts.summary
write_db $::env(FLOW_OUT)

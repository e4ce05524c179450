source $::env(FLOW_ROOT)/flow/common/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/port_slice/settings.tcl

set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The register files come off the clock before the tree is built. Left on, the tree builder gives
# them a branch of their own and clocks them well before the flops, which costs hold buffers at every pin.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [matches_any [[$iterm getMTerm] getName] $macro_clock_pins]} {
            lappend macro_clocks $iterm
            $iterm disconnect
        }
    }
}
puts "clock tree: [llength $macro_clocks] register file clock pins held off the tree"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# the leaf buffers are those of the ungated tree, found from the clock port through buffers alone
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match BUF* $master]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            incr flops
        }
    }
    if {$flops > 0 && [info exists driver] && [string match BUF* [[$driver getMaster] getName]]} {
        lappend leaves $driver
    }
    unset -nocomplain driver
}
if {[llength $leaves] == 0} {
    error "clock tree: no leaf buffers found"
}

# Each register file gets a buffer of its own beside the leaf buffer that stands nearest to its
# clock pins, fed from the same net, so that it is clocked with the flops. Its two clock pins load
# about 50 fF, five times a leaf, and hung on a leaf net they slowed that leaf's flops.
set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach macro [lsort -unique [lmap iterm $macro_clocks {[$iterm getInst] getName}]] {
    set pins {}
    foreach iterm $macro_clocks {
        if {[[$iterm getInst] getName] eq $macro} {
            lappend pins $iterm
        }
    }
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set name [string map {. _} $macro]
    set buffer [odb::dbInst_create $block $macro_clock_master clkbuf_macro_$name]
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    puts [format "clock tree: %s clocked by %s beside %s, %.1f um from its clock pins" $macro \
        [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement

# Port delays count from the mean arrival at the registers, which exists only now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(FLOW_REPORTS)/cts.skew
report_clock_latency -digits 1 >> $::env(FLOW_REPORTS)/cts.skew

# the chains again, in the order of the tree (procs.tcl), before any hold repair
set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chain_ports $chain
}
lassign [restitch_by_tree $chain_ports ff $scan_arrival_window $scan_keep_ends $::env(FLOW_REPORTS)/scan_chains.rpt] \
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

# repair behind the tree: slew and load, then setup at the slow corner and hold at both
repair_slew_and_load
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

report_stage cts
write_summary $::env(FLOW_REPORTS)/cts.summary
write_db $::env(FLOW_OUT)

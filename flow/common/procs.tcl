proc instances_of {master count} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# the pair of macros with the one that a pattern names first
proc west_first {pair patterns} {
    lassign $pair first second
    if {[matches_any [$first getName] $patterns] && ![matches_any [$second getName] $patterns]} {
        return [list $first $second]
    }
    if {[matches_any [$second getName] $patterns] && ![matches_any [$first getName] $patterns]} {
        return [list $second $first]
    }
    error "exactly one of [$first getName] and [$second getName] must match $patterns"
}

# Origin of a register file by the core edge: y on 2.16 um (eight rows, 45 M4 tracks) puts its M4
# pins on tracks, and x puts the pin column on an M3 track. The pins are 24 nm squares 24 nm from
# the ends of the macro's supply bars, and a via that the router drops beside a pin rather than on
# it breaks the spacing to the bar. The origin moves away from the core edge, by less than a track.
proc on_grid {inst orient x y} {
    set master [$inst getMaster]
    set pin_x ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [$mterm getBBox]
            set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            break
        }
    }
    if {$pin_x eq ""} {
        error "[$master getName] has no signal pin"
    }
    if {$orient eq "MY"} {
        set pin_x [expr {[ord::dbu_to_microns [$master getWidth]] - $pin_x}]
    }
    set track_offset 0.009
    set track_pitch 0.036
    set tracks [expr {($x + $pin_x - $track_offset) / $track_pitch}]
    set tracks [expr {$orient eq "MY" ? ceil($tracks - 1e-6) : floor($tracks + 1e-6)}]
    set pitch 2.16
    list [expr {$track_offset + $tracks * $track_pitch - $pin_x}] [expr {round($y / $pitch) * $pitch}]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_names {ports} {
    lsort [lmap port $ports {get_full_name $port}]
}

# area in um2 of standard cells (taps included, fill left out) or of macros
proc design_area {kind} {
    set area 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        if {[$master isBlock] == ($kind eq "macro")} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    expr {$area / double([$::block getDbUnitsPerMicron]) ** 2}
}

proc core_area {} {
    set core [$::block getCoreArea]
    expr {[$core dx] * [$core dy] / double([$::block getDbUnitsPerMicron]) ** 2}
}

proc report_floorplan {file} {
    set out [open $file w]
    set die [$::block getDieArea]
    puts $out [format "die %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    puts $out [format "core %.1f um2" [core_area]]
    puts $out [format "utilization %.1f %%" [expr {100 * ([design_area std] + [design_area macro]) / [core_area]}]]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            puts $out [format "macro %s %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
                [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        }
    }
    close $out
}

# parasitics: placement or global_routing for an estimate, extracted for what the session holds
proc report_stage {name {parasitics placement}} {
    set out $::env(FLOW_REPORTS)/$name
    if {$parasitics ne "extracted"} {
        estimate_parasitics -$parasitics
    }
    report_worst_slack -max -digits 1 > $out.wns
    report_tns -digits 1 >> $out.wns
    report_worst_slack -min -digits 1 >> $out.wns
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $out.paths
    report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out.drv
    report_design_area > $out.area
}

# every supply pin on its net, and each net a connected grid
proc check_supplies {} {
    set loose 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                incr loose
            }
        }
    }
    if {$loose > 0} {
        error "$loose supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::env(FLOW_REPORTS)/grid_$net.rpt
    }
}

# unconstrained endpoints, missing port delays and unclocked registers stop the flow
proc check_constraints {{name check_setup}} {
    set file $::env(FLOW_REPORTS)/$name.rpt
    check_setup -verbose > $file
    set in [open $file]
    set text [string trim [read $in]]
    close $in
    if {$text ne ""} {
        puts $text
        error "constraints leave gaps, see $file"
    }
}

proc write_summary {file} {
    set cells 0
    set slvt 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            incr cells
            if {[string match *_ASAP7_75t_SL $master]} {
                incr slvt
            }
        }
    }
    set out [open $file w]
    puts $out [format "cells %d" $cells]
    puts $out [format "slvt %.1f%%" [expr {100.0 * $slvt / $cells}]]
    puts $out [format "utilization %.1f%%" [expr {100 * ([design_area std] + [design_area macro]) / [core_area]}]]
    puts $out [format "wns %.1f ps" [worst_slack -max]]
    puts $out [format "tns %.1f ps" [total_negative_slack -max]]
    puts $out [format "hold %.1f ps" [worst_slack -min]]
    close $out
}

# macros inside the core, on the manufacturing grid, placed and apart from each other
proc check_macros {} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$::block getCoreArea]
    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$macro getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            set them [$other getBBox]
            if {[string compare $name [$other getName]] < 0
                && [$box xMax] > [$them xMin] && [$them xMax] > [$box xMin]
                && [$box yMax] > [$them yMin] && [$them yMax] > [$box yMin]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
}

# the markers that the router's checker leaves in a report
proc router_markers {file} {
    detailed_route -check_only -output_drc $file -verbose 0
    set in [open $file]
    set count [regexp -all -line {^violation type:} [read $in]]
    close $in
    return $count
}

# The repair's timer gives a net under case analysis no real slew, so the scan enable and test
# mode trees are repaired with their ports free and held at their functional value again after.
proc repair_slew_and_load {args} {
    set held [get_ports {scan_en test_mode}]
    unset_case_analysis $held
    repair_design -case_ports {*}$args
    set_case_analysis 0 $held
}

# Scan order that follows the clock tree. The chains are stitched at the first placement, by
# position, before the tree exists. Once the tree is built, each chain keeps its flops, so the
# count and balance of chains stay, and takes them again leaf by leaf: the flops of one clock
# leaf one after another, so that a shift path (Q to SI, no logic) joins two flops on one leaf
# net, and the leaves from the latest clock arrival at the fast corner to the earliest, so that
# where a chain crosses from one leaf to the next, the launching flop is clocked after the
# capturing one. Within a leaf the chain goes to the nearest flop not yet taken.

proc scan_is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc scan_is_inverter {inst} {
    string match INV* [[$inst getMaster] getName]
}

proc scan_pin_of {inst io} {
    foreach iterm [$inst getITerms] {
        if {($io eq "in" && [$iterm isInputSignal]) || ($io eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    error "scan: [$inst getName] has no $io pin"
}

# The scan flops that a net feeds through SI, forward through buffers and pairs of inverters,
# which repair puts on a flop's output to split its loads.
proc scan_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        if {[dict exists $seen "[$net getName] $inverted"]} {
            continue
        }
        dict set seen "[$net getName] $inverted" 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                if {$inverted} {
                    error "scan: [$inst getName] takes its scan input inverted"
                }
                lappend found $inst
            } elseif {[scan_is_buffer $inst] || [scan_is_inverter $inst]} {
                set out [[scan_pin_of $inst out] getNet]
                if {$out ne "NULL"} {
                    lappend nets [list $out [expr {[scan_is_inverter $inst] ? !$inverted : $inverted}]]
                }
            }
        }
    }
    return $found
}

# the flops of the chain that starts at a scan input port, in order
proc scan_chain_members {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan: no net on $port"
    }
    set members {}
    set net [$bterm getNet]
    while 1 {
        set next [scan_loads $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "scan: [$net getName] feeds [llength $next] scan inputs"
        }
        set flop [lindex $next 0]
        lappend members $flop
        if {[llength $members] > 100000} {
            error "scan: chain from $port does not end"
        }
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan: [$flop getName] has no QN net"
        }
    }
    return $members
}

# the buffer that drives a chain's scan output port
proc scan_tail_buffer {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [scan_is_buffer [$iterm getInst]]} {
            return [$iterm getInst]
        }
    }
    error "scan: $port is not driven by a buffer"
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The chain's flops in the order that follows the tree, arrivals in ps at the given scene. The
# next leaf is the nearest of those whose arrival lies within the window of the latest leaf left,
# so that the chain never goes to a leaf clocked more than the window later than the one it leaves.
proc scan_tree_order {members scene window} {
    set leaves {}
    foreach flop $members {
        set net [[$flop findITerm CLK] getNet]
        if {$net eq "NULL"} {
            error "scan: [$flop getName] has no clock"
        }
        dict lappend leaves [$net getName] $flop
    }
    set arrival {}
    dict for {leaf flops} $leaves {
        set sum 0.0
        foreach flop $flops {
            set sum [expr {$sum + [scan_clock_arrival [$flop getName]/CLK $scene]}]
        }
        dict set arrival $leaf [expr {$sum / [llength $flops]}]
    }
    lassign [scan_centre [lindex $members 0]] x y
    set order {}
    set left [lsort [dict keys $leaves]]
    while {[llength $left]} {
        set latest [tcl::mathfunc::max {*}[lmap leaf $left {dict get $arrival $leaf}]]
        set best ""
        set best_distance 0
        foreach leaf $left {
            if {[dict get $arrival $leaf] < $latest - $window} {
                continue
            }
            foreach flop [dict get $leaves $leaf] {
                lassign [scan_centre $flop] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        set index [lsearch -exact $left $best]
        set left [lreplace $left $index $index]
        set flops [dict get $leaves $best]
        while {[llength $flops]} {
            set nearest -1
            set index 0
            foreach flop $flops {
                lassign [scan_centre $flop] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$nearest < 0 || $distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
                incr index
            }
            set flop [lindex $flops $nearest]
            set flops [lreplace $flops $nearest $nearest]
            lappend order $flop
            lassign [scan_centre $flop] x y
        }
    }
    return [list $order [dict size $leaves]]
}

# rising clock arrival at a pin, midway between early and late, in ps
proc scan_clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 2 [get_pins $pin]]
    if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "scan: no rising clock arrival at $pin: $text"
    }
    expr {($early + $late) / 2}
}

# shift paths whose two flops sit on different clock leaves
proc scan_leaf_crossings {order} {
    set crossings 0
    set previous ""
    foreach flop $order {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr crossings
        }
        set previous $leaf
    }
    return $crossings
}

# length of a chain's shift connections, flop centre to flop centre, in um
proc scan_chain_length {order} {
    set length 0
    set previous ""
    foreach flop $order {
        lassign [scan_centre $flop] x y
        if {$previous ne ""} {
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }
    expr {$length / double([$::block getDbUnitsPerMicron])}
}

# buffers left driving nothing once the old shift nets are gone: from each given net that has no
# load left, back through its buffers
proc scan_sweep_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [$::block findNet [lindex $nets 0]]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || !([scan_is_buffer $driver] || [scan_is_inverter $driver])} {
            continue
        }
        set input [[scan_pin_of $driver in] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend nets [$input getName]
        }
    }
    return $removed
}

# Restitches each chain named by its ports (scan_in and scan_out index) in the tree's order, and
# rewrites the chain report in the stitch stage's form. Returns the shift paths that cross leaves
# before and after, the leaves, the buffers swept and the chains' length before and after.
proc restitch_by_tree {chain_ports scene window keep_ends report_file} {
    set before 0
    set after 0
    set leaves 0
    set length_before 0.0
    set length_after 0.0
    set old_nets {}
    set report [open $report_file w]
    foreach port $chain_ports {
        set members [scan_chain_members "scan_in\[$port\]"]
        if {[llength $members] == 0} {
            error "scan: chain $port has no flops"
        }
        incr before [scan_leaf_crossings $members]
        set length_before [expr {$length_before + [scan_chain_length $members]}]
        set head [[[lindex $members 0] findITerm SI] getNet]
        set tail [scan_tail_buffer "scan_out\[$port\]"]
        # The ends of a chain are port registers, which sign-off holds within 5% of the period of
        # the mean clock arrival. In the tree's order they come from the latest and the earliest
        # leaf, and the top's last flop of chain 32 was then 49.0 ps early at SS (run t53).
        if {$keep_ends && [llength $members] > 2} {
            lassign [scan_tree_order [lrange $members 1 end-1] $scene $window] order chain_leaves
            set order [concat [lrange $members 0 0] $order [lrange $members end end]]
        } else {
            lassign [scan_tree_order $members $scene $window] order chain_leaves
        }
        incr leaves $chain_leaves
        incr after [scan_leaf_crossings $order]
        set length_after [expr {$length_after + [scan_chain_length $order]}]
        foreach flop $members {
            set si [$flop findITerm SI]
            if {[$si getNet] ne $head} {
                lappend old_nets [[$si getNet] getName]
            }
            $si disconnect
        }
        set previous $head
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        set input [scan_pin_of $tail in]
        if {[$input getNet] ne "NULL"} {
            lappend old_nets [[$input getNet] getName]
        }
        $input disconnect
        $input connect $previous
        puts $report "chain $port: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
    close $report
    set swept [scan_sweep_buffers [lsort -unique $old_nets]]

    # every scan flop on a chain, once, and each chain whole again
    set stitched 0
    foreach port $chain_ports {
        incr stitched [llength [scan_chain_members "scan_in\[$port\]"]]
    }
    set flops 0
    foreach inst [$::block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    if {$stitched != $flops} {
        error "scan: $stitched of $flops scan flops on a chain after restitching"
    }
    list $before $after $leaves $swept [format %.0f $length_before] [format %.0f $length_after]
}

# The dont-use list bars every fractional drive, since on long wires they are slow, which is a
# concern of setup and of synthesis. Hold repair wants delay, and the library's hold cells give
# it in one cell where whole-drive buffers take a string of BUFx2. A level's settings may list
# them (hold_cells): they are then free for hold repair alone and barred again after it, so that
# setup repair and the repairs of slew and load never choose them.
proc repair_hold {args} {
    if {[llength $::hold_cells] == 0} {
        return [repair_timing -hold {*}$args]
    }
    # Hold repair also resizes buffers in place, and given the hold cells it made port buffers
    # into HB1xp67 driving 10 fF (li_valid, 118 ps at SS). Buffers that hold repair did not add
    # are held as they are for the call, so that a hold cell only ever comes in as a new cell.
    set held {}
    foreach inst [$::block getInsts] {
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]
            && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    unset_dont_use $::hold_cells
    set status [catch {repair_timing -hold {*}$args} result options]
    set_dont_use $::hold_cells
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    return -options $options $result
}

# hold buffers in the design, by cell
proc hold_cell_counts {} {
    set counts {}
    foreach inst [$::block getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    return $counts
}

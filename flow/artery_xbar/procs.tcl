proc group_of_name {name} {
    foreach {group patterns} [list centre $::centre_patterns west $::west_patterns] {
        if {[matches_any $name $patterns]} {
            return $group
        }
    }
    return ""
}

# named cells take their group by name and unnamed logic the groups of the cells it drives.
# with drivers_too, logic that drives only slices and ports takes its drivers' groups, so the
# output multiplexers stay with their registers. repair buffers never do, or a broadcast to
# far slices would be pulled back into the region of its register
proc group_labels {drivers_too} {
    set labels {}
    set sinks {}
    set drivers {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            dict set labels $name [list [$group getName]]
            continue
        }
        set named [group_of_name $name]
        if {$named ne ""} {
            dict set labels $name [list $named]
            continue
        }
        set driven {}
        set driving {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                    lappend driven [[$other getInst] getName]
                }
                if {[$iterm isInputSignal] && [$other isOutputSignal]} {
                    lappend driving [[$other getInst] getName]
                }
            }
        }
        dict set sinks $name $driven
        dict set drivers $name $driving
        dict set labels $name {}
    }

    set labels [spread_labels $labels $sinks]
    if {!$drivers_too} {
        return $labels
    }
    set open [dict filter $drivers script {name driving} {expr {[dict get $labels $name] eq ""}}]
    spread_labels $labels $open
}

# union of the neighbours' labels, to a fixed point
proc spread_labels {labels neighbours} {
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name cells} $neighbours {
            set label {}
            foreach cell $cells {
                if {[dict exists $labels $cell]} {
                    lappend label {*}[dict get $labels $cell]
                }
            }
            set label [lsort -unique $label]
            if {$label ne [dict get $labels $name]} {
                dict set labels $name $label
                set changed 1
            }
        }
    }
    return $labels
}

# cells with one label join that group
proc join_groups {{drivers_too 0}} {
    set joined 0
    dict for {name label} [group_labels $drivers_too] {
        if {[llength $label] != 1} {
            continue
        }
        set inst [$::block findInst $name]
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        set group [$::block findGroup [lindex $label 0]]
        if {$group eq "NULL"} {
            error "no group [lindex $label 0] in the design"
        }
        $group addInst $inst
        incr joined
    }
    return $joined
}

proc group_area {group} {
    set area 0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    expr {$area / double([$::block getDbUnitsPerMicron]) ** 2}
}

# buffers of the scan enable tree, its depth and its widest fanout, from the port down
proc scan_enable_tree {} {
    set level [list [[$::block findBTerm scan_en] getNet]]
    set buffers 0
    set depth 0
    set widest 0
    while {[llength $level] > 0} {
        incr depth
        set next {}
        foreach net $level {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                if {[string match {BUF*} [[$inst getMaster] getName]]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set level $next
    }
    list $buffers $depth $widest
}

# rising clock arrival at a pin, midway between early and late, in ps
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at $pin: $text"
    }
    expr {($early + $late) / 2}
}

# location of a pin or port in dbu: an instance pin's mean shape, else its cell's origin
proc term_place {term} {
    if {[string match *dbITerm* $term]} {
        lassign [$term getAvgXY] found x y
        if {!$found} {
            lassign [[$term getInst] getLocation] x y
        }
    } else {
        lassign [$term getFirstPinLocation] found x y
    }
    list $x $y
}

# Manhattan wire in dbu from a point to each of the given points
proc wire_to {points x y} {
    set sum 0
    foreach point $points {
        set sum [expr {$sum + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    }
    return $sum
}

proc middle_value {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set half [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $half]
    }
    expr {([lindex $values [expr {$half - 1}]] + [lindex $values $half]) / 2.0}
}

# The tree builder's trunk buffers that serve several groups join none, and legalizing pushes one
# that it put inside a fence out to the fence's edge, whichever edge is nearer to that spot. The
# 893 ps top's first trunk buffer went so from the west end of the centre region to its east
# end, 171 um from its driver and most of its sinks: 341 um more wire, and every register behind
# it about 135 ps later at SS. Each trunk buffer outside the groups (one that drives other buffers
# of the tree) moves to the point of least wire to its driver and sinks, or where that point lies
# in a fence, to the fence's side with less wire, if that saves more than limit um. Legalizing
# afterwards keeps it there, outside the fences. Returns the names moved and the wire saved.
proc place_trunk_buffers {limit} {
    set dbu [$::block getDbUnitsPerMicron]
    set boxes {}
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set moved {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || ![$master isCoreAutoPlaceable] || [$inst findITerm A] eq "NULL"
            || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"
            || [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set points {}
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach term [$input getITerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                lappend points [term_place $term]
            }
        }
        foreach term [$input getBTerms] {
            lappend points [term_place $term]
        }
        set trunk 0
        foreach term [$output getITerms] {
            if {[$term getInst] eq $inst} {
                continue
            }
            lappend points [term_place $term]
            set other [[$term getInst] findITerm Y]
            if {$other ne "NULL" && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                set trunk 1
            }
        }
        if {!$trunk} {
            continue
        }
        set width [$master getWidth]
        set x [expr {round([middle_value [lmap point $points {lindex $point 0}]]) - $width / 2}]
        set y [expr {round([middle_value [lmap point $points {lindex $point 1}]])}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x + $width > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set west [expr {$x0 - $width}]
                set x [expr {[wire_to $points $west $y] <= [wire_to $points $x1 $y] ? $west : $x1}]
            }
        }
        lassign [$inst getLocation] x_now y_now
        set saved [expr {([wire_to $points $x_now $y_now] - [wire_to $points $x $y]) / double($dbu)}]
        if {$saved > $limit} {
            $inst setLocation $x $y
            lappend moved [$inst getName] [format %.1f $saved]
        }
    }
    return $moved
}

# insertion delay of a block's earliest registers from its timing view: the rising table of
# min_clock_tree_path on its clock pin, at the given slew
proc view_insertion {file slew} {
    set in [open $file]
    set text [read $in]
    close $in
    set at [string first "timing_type : min_clock_tree_path;" $text]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)[^(]*values\("([^"]*)"} $text -> template values]} {
        error "$file has no min_clock_tree_path table"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]*)"} $text -> index]} {
        error "$file has no template $template"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set x0 [lindex $slews [expr {$i - 1}]]
    set x1 [lindex $slews $i]
    set y0 [lindex $delays [expr {$i - 1}]]
    set y1 [lindex $delays $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# buffers ahead of each slice's clock pin until its earliest registers come no earlier than the
# given lead before the top's mean
proc align_slice_clocks {view buffer lead} {
    set insertion [view_insertion $view $::clock_max_slew]
    set mean [mean_clock_arrival clk ss]
    set added {}
    foreach slice [instances_of port_slice 8] {
        set pin [$slice getName]/clk
        set count 0
        while {[clock_pin_arrival $pin ss] + $insertion < $mean - $lead} {
            set cell [insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] \
                -buffer_name [$slice getName]_clock -net_name [$slice getName]_clock]
            set inst [$::block findInst [get_full_name $cell]]
            lassign [$inst getLocation] x y
            foreach region [$::block getRegions] {
                foreach box [$region getBoundaries] {
                    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                        [$::block findGroup [$region getName]] addInst $inst
                    }
                }
            }
            estimate_parasitics -placement
            incr count
        }
        lappend added $count
    }
    return $added
}

# Registers that take a port's data or drive a port must be clocked near the mean arrival that
# the port delays count from. Each clock leaf that feeds such registers early gets buffers ahead
# of those registers' clock pins, one at a time, until their mean comes within the given lead.
proc port_registers {ports clock} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    set pins {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            lappend pins $pin
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            lappend pins $pin
        }
    }
    set registers {}
    foreach pin $pins {
        set inst [$::block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            continue
        }
        dict set registers [$inst getName] $inst
    }
    return [dict values $registers]
}

proc align_port_registers {ports buffer lead} {
    set mean [mean_clock_arrival clk ss]
    set leaves {}
    foreach inst [port_registers $ports clk] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set added 0
    dict for {leaf insts} $leaves {
        set pins [lmap inst $insts {get_pins [$inst getName]/CLK}]
        for {set round 0} {$round < 8} {incr round} {
            set sum 0.0
            foreach pin $pins {
                set sum [expr {$sum + [clock_pin_arrival [get_full_name $pin] ss]}]
            }
            if {$sum / [llength $pins] >= $mean - $lead} {
                break
            }
            set cell [insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name port_clock -net_name port_clock]
            set inst [$::block findInst [get_full_name $cell]]
            lassign [$inst getLocation] x y
            foreach region [$::block getRegions] {
                foreach box [$region getBoundaries] {
                    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                        [$::block findGroup [$region getName]] addInst $inst
                    }
                }
            }
            estimate_parasitics -placement
            incr added
        }
    }
    return $added
}

# the reserve holds only in this session's timing, never in the constraints that sign-off reads
proc reserve_allocator_slack {} {
    set clock_pins [get_pins -quiet [lmap pattern $::allocator_patterns {string cat $pattern /CLK}]]
    if {[llength $clock_pins] == 0} {
        error "no allocator register matches $::allocator_patterns"
    }
    set_clock_uncertainty -setup $::allocator_uncertainty $clock_pins
    return [llength $clock_pins]
}

# The port delays count from the register nearest the mean clock arrival, which the SDC picks
# when it is read. Read with the database alone, it picked a bridge register that the wires put
# about 100 ps ahead of the mean at SS, so the flow took port data 100 ps early against sign-off:
# input hold was repaired that much too far and input setup read that much too good (893 ps top,
# p5_s_axi_rready -51.6 ps at sign-off). Once a stage has its parasitics, the SDC is read again.
proc port_delays_on_parasitics {} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# the worst of a slack property over pins, unconstrained pins left out
proc worst_pin_slack {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc release_allocator_slack {} {
    unset_clock_uncertainty -setup [get_pins [lmap pattern $::allocator_patterns {string cat $pattern /CLK}]]
}

# each signal net's pins with their cells' places, to find the nets that a repair changed
proc pin_places {} {
    set places {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

proc unroute_changed_nets {places} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
        }
        if {![dict exists $places $name] || [dict get $places $name] ne [lsort $pins]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr count
        }
    }
    return $count
}

# the next stronger cell of the same kind and threshold voltage, or nothing
proc stronger_cell {master} {
    if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind drive fast vt]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells -quiet "*/${kind}x*_ASAP7_75t_$vt"] {
        set name [get_name $cell]
        if {![regexp "^${kind}x(\[0-9\]+)f?_ASAP7_75t_$vt\$" $name -> other]} {
            continue
        }
        if {[get_property $cell dont_use] || $other <= $drive} {
            continue
        }
        if {$best eq "" || $other < $best_drive} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}

# Drivers of pins over the session's slew limit are sized up until the pins meet it or no
# stronger cell is left. The limit is set below Liberty's for this, in this session alone.
proc upsize_slew_drivers {limit report} {
    set_max_transition $limit [current_design]
    set resized 0
    for {set round 0} {$round < 4} {incr round} {
        report_check_types -max_slew -violators -digits 1 > $report
        set in [open $report]
        set lines [split [read $in] \n]
        close $in
        set drivers {}
        foreach line $lines {
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        set changed 0
        foreach name [dict keys $drivers] {
            set inst [$::block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set stronger [stronger_cell [[$inst getMaster] getName]]
            if {$stronger ne ""} {
                replace_cell $name $stronger
                incr changed
            }
        }
        if {$changed == 0} {
            break
        }
        incr resized $changed
    }
    return $resized
}

proc net_span {net} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        set box [$term getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {$xs eq ""} {
        return 0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set units [[$::block getTech] getDbUnitsPerMicron]
    return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
}

# Long signal nets go on the upper layers, whose resistance is a third of M2's and M3's. Their
# slew after routing is set by the wire, which no driver size mends.
proc route_long_nets_high {min_span layers} {
    set names {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        if {[net_span $net] > $min_span} {
            lappend names [$net getName]
        }
    }
    if {$names ne ""} {
        set_net_routing -layers $layers [get_nets $names]
    }
    return [llength $names]
}

# the price of speed in repair, and whether it may rebuild logic, where the settings say
proc set_repair_price {} {
    if {$::area_per_period ne ""} {
        set_opt_config -area_per_period $::area_per_period
    }
    if {$::keep_logic ne ""} {
        set_opt_config -keep_logic $::keep_logic
    }
}

# The nearest buffer that align_port_registers put on a register's clock path, through the clock
# tree's buffers and clock gates, or NULL
proc port_clock_buffer {inst} {
    set iterm [$inst findITerm CLK]
    for {set level 0} {$level < 24} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[string match port_clock* [$driver getName]]} {
            return $driver
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return NULL
        }
    }
    return NULL
}

# After routing, registers at the ports whose clock comes later than the mean by more than the
# given offset lose the nearest buffer that align_port_registers put ahead of them, where that
# brings the group's farthest register, early or late, nearer to the mean. The clock tree's estimate before routing
# put the bridge's gated branches 60 to 70 ps early (t38, g9: the address registers 51 and 45 ps
# after the mean at sign-off, against 5% of the period). One pass; writes each group's offsets
# before and after to the report and returns the number of buffers taken out.
proc settle_port_registers {ports offset report} {
    set mean [mean_clock_arrival clk ss]
    set groups {}
    set out [open $report w]
    puts $out [format "mean clock arrival at SS %.1f ps, offset allowed %.1f ps" $mean $offset]
    foreach inst [port_registers $ports clk] {
        set pin [$inst getName]/CLK
        if {[catch {clock_pin_arrival $pin ss} arrival]} {
            continue
        }
        dict lappend groups [port_clock_buffer $inst] [expr {$arrival - $mean}]
    }
    set removed 0
    dict for {buffer offsets} $groups {
        set late [tcl::mathfunc::max {*}$offsets]
        set early [tcl::mathfunc::min {*}$offsets]
        set name [expr {$buffer eq "NULL" ? "(no buffer of its own)" : [$buffer getName]}]
        set step 0.0
        if {$buffer ne "NULL"} {
            set step [expr {[clock_pin_arrival [$buffer getName]/Y ss] - [clock_pin_arrival [$buffer getName]/A ss]}]
        }
        set action kept
        set worst [expr {max($late, -$early)}]
        set worst_after [expr {max($late - $step, $step - $early)}]
        if {$buffer ne "NULL" && $late > $offset && $worst_after < $worst} {
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $buffer} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
            set action [format "taken out, about %.1f to %.1f ps after" [expr {$early - $step}] [expr {$late - $step}]]
        }
        puts $out [format "%-28s %3d registers, %6.1f to %6.1f ps, buffer %5.1f ps, %s" $name [llength $offsets] \
            $early $late $step $action]
    }
    close $out
    return $removed
}

# Output ports whose hold the flow leaves to sign-off. Their budgets count from the mean clock
# arrival, which sign-off places about 40 ps earlier at FF than this flow does (run t40: the
# reference register at 396 ps there, 432 ps here with the same parasitics), so the flow reads
# their hold that much short. Repaired here, the outputs took 6,606 hold buffers in release 1.1,
# and sign-off still read the closest output 73.5 ps clear.
proc hold_left_to_signoff {} {
    set ports {}
    foreach port [all_outputs] {
        if {![matches_any [get_full_name $port] $::routed_hold_outputs]} {
            lappend ports $port
        }
    }
    return $ports
}

# registers clocked through a clock gate, down its tree's buffers and inverters
proc gated_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[$inst findITerm CLK] ne "NULL" && [$iterm getMTerm] eq [[$inst findITerm CLK] getMTerm]} {
                lappend registers [$inst getName]
            }
        }
    }
    return $registers
}

# the worst setup slack out of these registers and the worst hold slack into their data pins
proc gated_register_slack {registers} {
    set outputs {}
    set inputs {}
    foreach name $registers {
        foreach pin [get_pins -quiet $name/*] {
            set port [lindex [split [get_full_name $pin] /] end]
            if {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            } elseif {$port ni {CLK SE}} {
                lappend inputs $pin
            }
        }
    }
    return [list [worst_pin_slack $outputs slack_max] [worst_pin_slack $inputs slack_min]]
}

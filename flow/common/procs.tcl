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

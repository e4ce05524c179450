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

proc on_grid {x y} {
    set site 0.054
    set row 0.27
    list [expr {round($x / $site) * $site}] [expr {round($y / $row) * $row}]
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

# area in um2 of standard cells (taps and fill included) or of macros
proc design_area {kind} {
    set area 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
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

proc report_stage {name} {
    set out $::env(FLOW_REPORTS)/$name
    estimate_parasitics -placement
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
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
            incr cells
        }
    }
    set out [open $file w]
    puts $out [format "cells %d" $cells]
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

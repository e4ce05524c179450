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

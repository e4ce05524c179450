set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_SETTINGS)

set block [ord::get_db_block]
set failed {}
set passed 0

proc judge {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "pass: $name"
    } else {
        lappend ::failed $name
        puts "FAIL: $name: $detail"
    }
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc near {a b} {
    expr {abs($a - $b) < 0.01}
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
judge outline [expr {[near $width $die_width] && [near $height $die_height]}] \
    "die is $width x $height um, settings say $die_width x $die_height"
judge aspect [expr {abs($height / $width - 2.0) < 0.01}] "height over width is [expr {$height / $width}]"

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
judge utilization [expr {$used >= $utilization && $used <= $utilization_ceiling}] \
    [format "%.1f%% of the core is used, outside %.0f%% to %.0f%%" [expr {100 * $used}] \
        [expr {100 * $utilization}] [expr {100 * $utilization_ceiling}]]

# macros: buffers upright in the middle band with pins toward the logic, tables in the outer band
set buffers {}
set tables {}
foreach macro $macros {
    switch [[$macro getMaster] getName] {
        fakeregfile_128x64 { lappend buffers $macro }
        fakeregfile_32x46 { lappend tables $macro }
    }
}
judge macro_count [expr {[llength $buffers] == 2 && [llength $tables] == 2}] \
    "[llength $buffers] burst buffers and [llength $tables] tables"

proc facing {macro} {
    set box [$macro getBBox]
    set middle [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set inward [expr {$middle < $::width / 2 ? "MY" : "R0"}]
    expr {[$macro getOrient] eq $inward}
}

foreach macro $buffers {
    set box [$macro getBBox]
    set centre [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    judge "orientation [$macro getName]" [facing $macro] "[$macro getOrient] does not turn its pins toward the logic"
    judge "middle band [$macro getName]" [expr {$centre > $height / 3 && $centre < 2 * $height / 3}] \
        "centre at $centre um"
}
foreach macro $tables {
    set box [$macro getBBox]
    set centre [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set clearance [expr {$height - [um [$box yMax]]}]
    judge "orientation [$macro getName]" [facing $macro] "[$macro getOrient] does not turn its pins toward the logic"
    judge "outer band [$macro getName]" [expr {$centre > 2 * $height / 3 && $clearance >= $ott_clearance}] \
        "centre at $centre um, $clearance um below the axi pin edge"
}

# keep-outs: no cell in a halo, halos apart
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[um [$box xMin]] - $macro_halo + 0.001}]
    set y0 [expr {[um [$box yMin]] - $macro_halo + 0.001}]
    set x1 [expr {[um [$box xMax]] + $macro_halo - 0.001}]
    set y1 [expr {[um [$box yMax]] + $macro_halo - 0.001}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 && [um [$cell yMax]] > $y0 && [um [$cell yMin]] < $y1} {
            lappend intruders [$inst getName]
        }
    }
}
judge halos [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside halos, first [lindex $intruders 0]"

set overlaps 0
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} continue
        set p [$a getBBox]
        set q [$b getBBox]
        set gap [expr {2 * $macro_halo - 0.001}]
        if {[um [$p xMax]] + $gap > [um [$q xMin]] && [um [$q xMax]] + $gap > [um [$p xMin]] &&
            [um [$p yMax]] + $gap > [um [$q yMin]] && [um [$q yMax]] + $gap > [um [$p yMin]]} {
            incr overlaps
        }
    }
}
judge halo_overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] pairs of macros with overlapping halos"

set strips 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr strips
    }
}
judge pin_strips [expr {$strips == [llength $macros]}] "$strips soft blockages for [llength $macros] macros"

# pins: axi on the outer edge, subordinate port west and manager port east, the rest toward the spine
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    if {[string match s_axi_* $name]} {
        set ok [expr {[near [um [$box yMax]] $height] && $x <= $width / 2}]
    } elseif {[string match m_axi_* $name]} {
        set ok [expr {[near [um [$box yMax]] $height] && $x >= $width / 2}]
    } else {
        set ok [near [um [$box yMin]] 0]
    }
    if {!$ok} {
        lappend misplaced "$name ($x, $y)"
    }
}
judge pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge, first [lindex $misplaced 0]"
set used_layers [lsort [dict keys $layers]]
set stray {}
foreach layer $used_layers {
    if {$layer ni $pin_layers} {
        lappend stray $layer
    }
}
judge pin_layers [expr {[llength $stray] == 0}] "signal pins on $stray"

# routing layers: nothing above the top layer, supply pins on it
lassign [split $routing_layers -] bottom_layer top_layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                dict set high [$layer getName] 1
            }
        }
    }
    if {[$net getWire] ne "NULL"} {
        dict set high wires 1
    }
}
judge routing_layers [expr {[dict size $high] == 0}] "shapes above $top_layer or routed wires: [dict keys $high]"
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            dict set supply_layers [[$shape getTechLayer] getName] 1
        }
    }
}
judge supply_pins [expr {[dict keys $supply_layers] eq $top_layer}] "supply pins on [dict keys $supply_layers]"

# scan: every scan flop on one of the chains, which run from scan_in to scan_out through buffers
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend found [list pin $iterm]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
        lappend plain_flops [$inst getName]
    }
}
set unlisted {}
foreach name $plain_flops {
    if {![matches $name $scan_skip]} {
        lappend unlisted $name
    }
}
judge full_scan [expr {[llength $unlisted] == 0}] "[llength $unlisted] flops are not scan flops, first [lindex $unlisted 0]"

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
        set hops {}
        foreach load [loads_through_buffers $net] {
            lassign $load kind object
            if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
                lappend hops end
            } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
                lappend hops [$object getInst]
            }
        }
        if {[llength $hops] != 1} {
            lappend chain_faults "chain $chain: [llength $hops] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        if {[lindex $hops 0] eq "end"} {
            break
        }
        set last [lindex $hops 0]
        set name [$last getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            lappend chain_faults "chain $chain: $name is no scan flop or is on a chain twice"
            break
        }
        dict set scan_flops $name 1
        incr length
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain: $name drives nothing"
            break
        }
    }
    lappend lengths $length
    if {$last ne "" && [matches [$last getName] $scan_skip]} {
        lappend chain_faults "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
}
set off 0
dict for {name on} $scan_flops {
    if {!$on} { incr off }
}
judge chains [expr {[llength $chain_faults] == 0}] [join $chain_faults "; "]
judge chain_cover [expr {$off == 0 && [dict size $scan_flops] > 0}] "$off of [dict size $scan_flops] scan flops are on no chain"
if {[llength $lengths] == $scan_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    judge chain_balance [expr {$spread <= 1}] "chain lengths $lengths"
}

puts "check_floorplan: $passed passed, [llength $failed] failed"
if {[llength $failed]} {
    exit 1
}

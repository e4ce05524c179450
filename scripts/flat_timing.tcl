set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set_thread_count $::env(FLAT_THREADS)

# inputs
set slice_spefs $::env(FLAT_SLICE_SPEF)
if {[llength $slice_spefs] == 1} {
    set slice_spefs [lrepeat 8 $slice_spefs]
}
if {[llength $slice_spefs] != 8} {
    error "flat timing: FLAT_SLICE_SPEF names [llength $slice_spefs] files, not one or eight"
}
set views [lsort [glob -nocomplain $::env(FLAT_VIEWS)/fakeregfile_*.lib]]
if {[llength $views] != 2} {
    error "flat timing: expected two register file views in $::env(FLAT_VIEWS), found [llength $views]"
}
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_SPEF) {*}$slice_spefs $::env(FLAT_SDC)]
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file]} {
        error "flat timing: $file is missing"
    }
}

# cells of this corner alone. the kit has two releases of some fast views, and the oldest
# matches the other corners
foreach vt $::env(FLAT_VTS) {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach view $views {
    read_liberty $view
}

# the slice netlist defines the module that the top instantiates eight times
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design artery_xbar

# parasitics of each level
read_spef $::env(FLAT_TOP_SPEF)
set slices {}
foreach index {0 1 2 3 4 5 6 7} spef $slice_spefs {
    lappend slices u_slice$index
    read_spef -path u_slice$index $spef
}

# constraints, with the port budgets against the mean arrival of the built tree
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

set report [open $::env(FLAT_REPORT) w]
set failed {}

proc judge {name passed text} {
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    puts $::report "$name: $text $verdict"
    puts "flat timing: $name: $text $verdict"
    if {!$passed} {
        lappend ::failed $name
    }
}

proc figure {value what} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        judge $what 0 "no figure could be read ($value)"
        return ""
    }
    return $value
}

# the link rule of the sign-off clocks check for port registers on ASAP7
set period [get_property [get_clocks clk] period]
set limit [expr {max(0.05 * $period, 30.0)}]

puts $report "flat timing of artery_xbar, mode $mode, corner $corner"
puts $report "top: $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF)"
puts $report "slices: $::env(FLAT_SLICE_NETLIST), [join [lsort -unique $slice_spefs] {, }]"
puts $report "constraints: $::env(FLAT_SDC)"
puts $report [format "link rule: for each slice, the mean clk arrival at its link registers lies within %.1f ps\
    of the mean at the top's registers on the same links, the larger of 5%% of the %.0f ps period and 30 ps" $limit $period]
puts $report ""

# parasitics on every loaded net. drivers with no loads (unused sum and read data
# bits, unread inputs) have no wire, so the extractor writes nothing for them
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set sections 0
set kind ""
set missing {}
set levels {}
set unknown 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set kind "no parasitics"
        incr sections
        continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set kind "parasitics in part"
        incr sections
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $kind eq ""} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] != 1} {
        set driver [get_ports -quiet $name]
    }
    if {[llength $driver] != 1} {
        incr unknown
        continue
    }
    set owner [string range $name 0 [string last / $name]-1]
    set loads [lmap pin [get_fanout -from $driver -pin_levels 1 -trace_arcs all] {
        set load [get_full_name $pin]
        if {[string range $load 0 [string last / $load]-1] eq $owner} continue
        set load
    }]
    if {[llength $loads] > 0} {
        lappend missing "$kind: $name"
        dict incr levels [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
    }
}
if {$sections != 2 || $unknown > 0} {
    judge parasitics 0 "the annotation report could not be read ($unknown drivers not found)"
} else {
    foreach entry [lrange $missing 0 19] {
        puts $report "  $entry"
    }
    set where [join [lmap {level count} $levels {string cat $level " " $count}] {, }]
    judge parasitics [expr {[llength $missing] == 0}] \
        "[llength $missing] loaded nets lack parasitics[expr {$where eq "" ? "" : " ($where)"}]"
}

# setup and hold over every path group, recovery and removal included
set setup_wns [figure [worst_slack -max] setup]
set setup_tns [figure [total_negative_slack -max] setup]
set hold_wns [figure [worst_slack -min] hold]
set hold_tns [figure [total_negative_slack -min] hold]
if {$setup_wns ne "" && $setup_tns ne ""} {
    judge setup [expr {$setup_wns >= 0}] [format "worst slack %.1f ps, total negative slack %.1f ps" $setup_wns $setup_tns]
}
if {$hold_wns ne "" && $hold_tns ne ""} {
    judge hold [expr {$hold_wns >= 0}] [format "worst slack %.1f ps, total negative slack %.1f ps" $hold_wns $hold_tns]
}

# worst path of each check, split into launch clock, data and capture clock, so that a change
# of slack shows whether the clock tree, the logic or the wires moved
proc pin_line {line} {
    regexp {^\s*([-0-9.]+)\s+[-0-9.]+ [v^] (\S+) \((.*)\)$} $line -> delay pin kind
    if {![info exists pin]} {
        return ""
    }
    list $delay $pin $kind
}

proc split_path {text} {
    # a path under a delay exception has no clock edges and counts from zero to its limit
    set path [dict create startpoint "" endpoint "" cells 0.0 wires 0.0 stages 0 input 0.0 other {} \
        launch_edge 0.0 launch_clock 0.0 capture_clock 0.0]
    set side launch
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            dict set path startpoint $name
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set path endpoint $name
        } elseif {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            dict set path ${side}_edge $time
        } elseif {$side eq "capture" && [regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+(max|min)_delay$} $line -> time]} {
            dict set path capture_edge $time
        } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> delay]} {
            dict set path ${side}_clock $delay
        } elseif {$side eq "launch" && [regexp {^\s*([-0-9.]+)\s+[-0-9.]+ [v^] input external delay} $line -> delay]} {
            dict set path input $delay
        } elseif {$side eq "launch" && [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time]} {
            dict set path arrival $time
            set side capture
        } elseif {$side eq "launch" && [set point [pin_line $line]] ne ""} {
            # input pins take the wire before them, output pins their cell's arc
            lassign $point delay pin kind
            set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
            if {$kind eq "out" || ([llength $object] == 1 && [get_property $object direction] eq "input")} {
                dict set path wires [expr {[dict get $path wires] + $delay}]
            } else {
                dict set path cells [expr {[dict get $path cells] + $delay}]
                if {$kind ne "in"} {
                    dict incr path stages
                }
            }
        } elseif {$side eq "capture" && [regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+(clock uncertainty|clock reconvergence pessimism|library \S+ time|output external delay)} $line -> delay what]} {
            dict lappend path other [string map {"clock " "" "reconvergence " "" "library " "" "external " ""} $what] $delay
        } elseif {$side eq "capture" && ![dict exists $path required] && [regexp {^\s*([-0-9.]+)\s+data required time} $line -> time]} {
            dict set path required $time
        } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> slack]} {
            dict set path slack $slack
        }
    }
    foreach key {launch_edge launch_clock arrival capture_edge capture_clock required slack} {
        if {![dict exists $path $key]} {
            error "no $key in the path from [dict get $path startpoint] to [dict get $path endpoint]"
        }
    }
    dict set path data [expr {[dict get $path arrival] - [dict get $path launch_edge] - [dict get $path launch_clock] \
        - [dict get $path input]}]
    return $path
}

proc worst_path {check delay} {
    with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
        -fields {input_pins} -format full -digits 1]
    set worst ""
    foreach block [lrange [split [string map [list "\nStartpoint: " "\x00Startpoint: "] "\n$text"] \x00] 1 end] {
        if {[catch {split_path $block} path]} {
            judge "worst $check path" 0 "the report could not be read, $path"
            return
        }
        if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        judge "worst $check path" 0 "no $check path was reported"
        return
    }
    dict with worst {
        set line [format "worst %s path: slack %+.1f ps from %s to %s; launch clock %.1f ps" $check $slack $startpoint \
            $endpoint $launch_clock]
        if {$input != 0} {
            append line [format ", input delay %.1f ps" $input]
        }
        append line [format ", data %.1f ps over %d %s (cells %.1f, wires %.1f), capture clock %.1f ps after the %.1f ps edge" \
            $data $stages [expr {$stages == 1 ? "stage" : "stages"}] $cells $wires $capture_clock [expr {$capture_edge - $launch_edge}]]
        foreach {what value} $other {
            append line [format ", %s %+.1f ps" $what $value]
        }
    }
    puts $::report $line
    puts "flat timing: $line"
}

worst_path setup max
worst_path hold min

# allocator reserve for the urgent-port change: the arbiters' grant, lock, pointer and
# last source registers and the credit counts of every output
set allocator_slack ""
if {$mode eq "func" && $corner eq "SS"} {
    # The base keeps the reserve. The urgent-port revision spends it and is timed with none
    # (FLAT_ALLOCATOR_RESERVE=0), its figure showing what is left.
    set reserve 80
    if {[info exists ::env(FLAT_ALLOCATOR_RESERVE)] && $::env(FLAT_ALLOCATOR_RESERVE) ne ""} {
        set reserve $::env(FLAT_ALLOCATOR_RESERVE)
        if {![string is integer -strict $reserve] || $reserve < 0} {
            error "flat timing: FLAT_ALLOCATOR_RESERVE is not a whole number of ps: $reserve"
        }
    }
    set patterns {g_output*.u_output.u_response_arbiter.* g_output*.u_output.*.u_request_arbiter.* g_output*.u_output.*.u_credits.*}
    set endpoints [get_pins -quiet [lmap pattern $patterns {string cat $pattern /D}]]
    if {[llength $endpoints] == 0} {
        judge allocator 0 "no register data pin matches $patterns"
    } else {
        set slacks [lmap pin $endpoints {get_property $pin slack_max}]
        set allocator_slack [figure [tcl::mathfunc::min {*}$slacks] allocator]
        if {$allocator_slack ne ""} {
            set short 0
            foreach slack $slacks {
                if {$slack < $reserve} {
                    incr short
                }
            }
            judge allocator [expr {$allocator_slack >= $reserve}] [format "worst setup slack %.1f ps over %d endpoints,\
                %d of them under the reserve of %d ps" $allocator_slack [llength $endpoints] $short $reserve]
        }
        with_output_to_variable paths [list report_checks -path_delay max -to $endpoints -group_path_count 3 -format full_clock_expanded -digits 1]
        set allocator_paths $paths
    }
}

# clock arrival, midway between early and late, at the registers on both sides of each link
set macros [lmap view $views {file rootname [file tail $view]}]
set clock_pin {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [string range $name 0 [string last / $name]-1]
    if {[get_property [get_cells $cell] ref_name] ni $macros} {
        dict set clock_pin $cell $pin
    }
}

proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "flat timing: no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set cell [string range $name 0 [string last / $name]-1]
        if {[dict exists $::clock_pin $cell]} {
            dict set found $cell [dict get $::clock_pin $cell]
        }
    }
    return $found
}

proc statistics {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set link_rows {}
set link_worst ""
foreach slice $slices {
    set ports [get_pins [list $slice/lo_* $slice/li_*]]
    set registers [register_clock_pins [get_fanin -to $ports -startpoints_only -trace_arcs all]]
    dict for {cell pin} [register_clock_pins [get_fanout -from $ports -endpoints_only -trace_arcs all]] {
        dict set registers $cell $pin
    }
    set slice_side {}
    set top_side {}
    dict for {cell pin} $registers {
        if {[string match $slice/* $cell]} {
            lappend slice_side [arrival $pin]
        } else {
            lappend top_side [arrival $pin]
        }
    }
    if {[llength $slice_side] == 0 || [llength $top_side] == 0} {
        judge "link $slice" 0 "[llength $slice_side] slice and [llength $top_side] top registers found on the link"
        continue
    }
    lassign [statistics $slice_side] slice_count slice_min slice_mean slice_max
    lassign [statistics $top_side] top_count top_min top_mean top_max
    set difference [expr {$slice_mean - $top_mean}]
    if {$link_worst eq "" || abs($difference) > abs($link_worst)} {
        set link_worst $difference
    }
    lappend link_rows [list $slice [expr {abs($difference)}] \
        [format "%-9s %12d %7.1f %7.1f %7.1f %12d %7.1f %7.1f %7.1f   %+10.1f" $slice \
            $slice_count $slice_min $slice_mean $slice_max $top_count $top_min $top_mean $top_max $difference]]
}
puts $report ""
puts $report "clk arrival at the link registers in ps"
puts $report "instance  slice: count     min    mean     max     top: count     min    mean     max   difference"
foreach row $link_rows {
    puts $report [lindex $row 2]
}
foreach row $link_rows {
    lassign $row slice difference
    judge "link $slice" [expr {$difference <= $limit}] [format "clock arrival difference %.1f ps, limit %.1f ps" $difference $limit]
}

# worst paths of each group
puts $report ""
puts $report "worst setup paths"
with_output_to_variable paths {report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1}
puts $report $paths
puts $report "worst hold paths"
with_output_to_variable paths {report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1}
puts $report $paths
if {[info exists allocator_paths]} {
    puts $report "worst allocator paths"
    puts $report $allocator_paths
}

# one row of the summary of all sessions
proc column {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}
set allocator_column [expr {$mode eq "func" && $corner eq "SS" ? [column $allocator_slack] : "-"}]
set summary [open $::env(FLAT_SUMMARY) w]
puts $summary [format "%-5s %-6s %12s %12s %11s %12s %12s  %s" $mode $corner [column $setup_wns] [column $setup_tns] \
    [column $hold_wns] $allocator_column [column $link_worst] [expr {[llength $failed] ? "FAIL" : "PASS"}]]
close $summary
close $report

if {[llength $failed]} {
    set verdict "flat timing: $mode $corner fails [join [lsort -unique $failed] {, }]"
    puts $verdict
    error $verdict
}

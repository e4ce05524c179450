# One timing session of the allocator loop (runs/allocator_loop.rst, make allocator-loop): the
# worst setup slack at SS over the data pins of the allocator's registers (allocator_patterns in
# flow/artery_xbar/settings.tcl) and how many of them lie under the 80 ps reserve, against the
# plain uncertainty of the SDC. ALLOC_KIND is "trial" (the synthesized netlist, ideal clocks, no
# wires) or "routed" (a routed database, propagated clocks, the kit's extraction rules).
# Writes "slack endpoints under" to ALLOC_SUMMARY and the worst paths to ALLOC_REPORT.
source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl

suppress_message STA 3793
set kind $::env(ALLOC_KIND)
switch -- $kind {
    trial {
        if {[file extension $::env(FLOW_IN)] ne ".v"} {
            error "allocator loop: a trial session reads a netlist, not $::env(FLOW_IN)"
        }
    }
    routed {
        if {!$clock_tree_built} {
            error "allocator loop: a routed session needs FLOW_TREE_BUILT=1"
        }
        set_extraction_rules_file $platform/rcx_patterns.rules
        extract_parasitics -for_timing
    }
    default {
        error "allocator loop: ALLOC_KIND is trial or routed, not $kind"
    }
}

set reserve 80
set endpoints [get_pins -quiet [lmap pattern $allocator_patterns {string cat $pattern /D}]]
if {[llength $endpoints] == 0} {
    error "allocator loop: no register data pin matches $allocator_patterns"
}
set slacks {}
foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
        error "allocator loop: [get_full_name $pin] has no setup slack ($slack)"
    }
    lappend slacks $slack
}
set worst [tcl::mathfunc::min {*}$slacks]
set under 0
foreach slack $slacks {
    if {$slack < $reserve} {
        incr under
    }
}
report_checks -path_delay max -to $endpoints -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap} -digits 1 > $::env(ALLOC_REPORT)
set out [open $::env(ALLOC_SUMMARY) w]
puts $out [format "%.1f %d %d" $worst [llength $endpoints] $under]
close $out
puts [format "allocator loop: %s session, worst setup slack %.1f ps over %d endpoints, %d under %d ps" \
    $kind $worst [llength $endpoints] $under $reserve]

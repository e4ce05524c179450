# The link's handshake loops at the top, slice by slice (make link-loops): the worst setup slack
# at SS through each partition pin of the link, on a routed top with propagated clocks and the
# kit's extraction rules. The partition's abstract carries its part of each loop, so these
# figures show how much of the partition's link budgets the top leaves unused (doc/flow.rst,
# section Budgets). Writes one line per slice and pin to LINK_SUMMARY.
source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl

suppress_message STA 3793
if {!$clock_tree_built} {
    error "link loops: the session needs FLOW_TREE_BUILT=1"
}
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

set out [open $::env(LINK_SUMMARY) w]
puts $out [format "%-8s %-10s %9s" slice pin slack_ps]
set worst {}
set slices [lsort [lsearch -all -inline -regexp [lmap cell [get_cells u_slice*] {get_full_name $cell}] {^u_slice[0-9]$}]]
if {[llength $slices] != 8} {
    error "link loops: [llength $slices] slices found, not 8"
}
foreach slice $slices {
    foreach pattern {li_valid li_phase* li_data* li_ready lo_valid lo_phase* lo_data* lo_ready} {
        set pins [get_pins -quiet $slice/$pattern]
        if {[llength $pins] == 0} {
            error "link loops: $slice has no pin $pattern"
        }
        set slacks {}
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || abs($slack) > 1e29} {
                error "link loops: [get_full_name $pin] has no setup slack ($slack)"
            }
            lappend slacks $slack
        }
        set least [tcl::mathfunc::min {*}$slacks]
        puts $out [format "%-8s %-10s %9.1f" $slice $pattern $least]
        dict lappend worst $pattern $least
    }
}
foreach pattern [dict keys $worst] {
    puts $out [format "%-8s %-10s %9.1f" all $pattern [tcl::mathfunc::min {*}[dict get $worst $pattern]]]
}
close $out
report_checks -path_delay max -through [get_pins u_slice*/lo_ready] -group_path_count 2 \
    -format full_clock_expanded -fields {fanout cap} -digits 1 > $::env(LINK_REPORT)

source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/procs.tcl

suppress_message STA 3793

filler_placement $fill_cells
global_connect

# rows over the slice bands, so that the rows cover the whole core as a checker expects
# of a top with hard blocks. The slices and their halos become placement blockages, and
# the rails, taps and fillers drawn before stay where they are.
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set row_height [$site getHeight]
set core [$block getCoreArea]
set row_orients {}
foreach row $rows {
    set y [lindex [$row getOrigin] 1]
    set orient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    if {[$row getOrient] ne $orient} {
        error "final: row [$row getName] at $y is [$row getOrient], not $orient"
    }
    dict set row_orients $y $orient
}
set site_count [expr {[$core dx] / [$site getWidth]}]
set added 0
for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
    if {[dict exists $row_orients $y]} {
        continue
    }
    set orient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block SLICE_ROW_$added $site [$core xMin] $y $orient HORIZONTAL $site_count [$site getWidth]
    incr added
}
foreach slice [instances_of port_slice 8] {
    set box [$slice getBBox]
    set halo_x [expr {round($channel_width / 2.0 * $dbu)}]
    set halo_y [expr {round($slice_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}
puts "final: $added rows added over the slice bands, 8 slice blockages"
check_placement -verbose
check_supplies

set violations [router_markers $::env(FLOW_REPORTS)/final.drc]
set faults [check_wiring]
if {$violations > 0 || $faults > 0} {
    error "final: $violations router violations and $faults wiring faults"
}

# the views are written before extraction, which drops the router's patches
write_db $::env(FLOW_OUT)
write_def $::env(FLOW_DEF)
write_verilog -remove_cells $fill_cells $::env(FLOW_NETLIST)

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
port_delays_on_parasitics
report_stage final extracted
report_wire_length -summary > $::env(FLOW_REPORTS)/final.wires
write_summary $::env(FLOW_REPORTS)/final.summary

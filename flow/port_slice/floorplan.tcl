source $::env(FLOW_ROOT)/flow/common/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/port_slice/settings.tcl

check_constraints

# outline
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# the outline was sized once from the first netlist, so report how far the present one is from it
set cell_area [design_area std]
set macro_area [design_area macro]
set core_area [expr {($core_right - $core_margin) * ($core_top - $core_margin)}]
set start_width [expr {sqrt(($cell_area + $macro_area) / $utilization / 2.0) + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "floorplan: %.0f%% of this netlist would need a die of %.2f x %.2f um" \
    [expr {100 * $utilization}] $start_width [expr {2 * $start_width}]]

# burst buffers in the middle band, one per side, pins facing the logic
set buffers [west_first [instances_of fakeregfile_128x64 2] $west_macros]
set buffer_height [ord::dbu_to_microns [[[lindex $buffers 0] getMaster] getHeight]]
set buffer_width [ord::dbu_to_microns [[[lindex $buffers 0] getMaster] getWidth]]
set middle [expr {$die_height / 2.0}]

# the two pin fields are staggered so that their wires do not meet at one height in the logic
place_macro -macro_name [[lindex $buffers 0] getName] -orientation MY -exact \
    -location [on_grid [lindex $buffers 0] MY $core_margin [expr {$middle + $buffer_offset / 2.0 - $buffer_height / 2.0}]]
place_macro -macro_name [[lindex $buffers 1] getName] -orientation R0 -exact \
    -location [on_grid [lindex $buffers 1] R0 [expr {$core_right - $buffer_width}] [expr {$middle - $buffer_offset / 2.0 - $buffer_height / 2.0}]]

# transaction tables in the outer band, clear of the axi pins
set tables [west_first [instances_of fakeregfile_32x46 2] $west_macros]
set table_height [ord::dbu_to_microns [[[lindex $tables 0] getMaster] getHeight]]
set table_width [ord::dbu_to_microns [[[lindex $tables 0] getMaster] getWidth]]
set table_bottom [expr {$core_top - $ott_clearance - $table_height}]
place_macro -macro_name [[lindex $tables 0] getName] -orientation MY -exact \
    -location [on_grid [lindex $tables 0] MY $core_margin $table_bottom]
place_macro -macro_name [[lindex $tables 1] getName] -orientation R0 -exact \
    -location [on_grid [lindex $tables 1] R0 [expr {$core_right - $table_width}] $table_bottom]

foreach macro [concat $buffers $tables] {
    $macro setPlacementStatus FIRM
}
check_macros

# The register files leave M4 free for 0.1 um along their pin edge. A via that the router puts
# there, beside a pin, comes too close to the ends of the supply bars, so M5 is closed over that
# strip and the pins are reached on M4 from outside or by a via on the pin itself.
set m5 [[ord::get_db_tech] findLayer M5]
foreach macro [concat $buffers $tables] {
    set box [$macro getBBox]
    set strip [ord::microns_to_dbu $pin_strip_width]
    set pin [ord::microns_to_dbu $pin_depth]
    if {[$macro getOrient] eq "MY"} {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] \
            [expr {[$box xMax] - $pin}] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $pin}] [$box yMin] \
            [expr {[$box xMin] + $strip}] [$box yMax]
    }
}

# halos, taps and end caps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Strips in front of the pin edges are kept free of logic in global placement, which leaves room for
# the pin wires and for the hold buffers that the pins will need. Legalization and repair may use them.
set site 0.054
set endcap_width [ord::dbu_to_microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]]
foreach macro [concat $buffers $tables] {
    set box [$macro getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {[$macro getOrient] eq "MY"} {
        set edge [expr {ceil(([ord::dbu_to_microns [$box xMax]] + $macro_halo) / $site) * $site + $endcap_width}]
        create_blockage -soft -region [list $edge $bottom [expr {$edge + $pin_keepout_width}] $top]
    } else {
        set edge [expr {floor(([ord::dbu_to_microns [$box xMin]] - $macro_halo) / $site) * $site - $endcap_width}]
        create_blockage -soft -region [list [expr {$edge - $pin_keepout_width}] $bottom $edge $top]
    }
}

# axi pins on the outer edge, the subordinate port to the west
set half [expr {$die_width / 2.0}]
set_io_pin_constraint -region top:0-$half -group \
    -pin_names [port_names [get_ports s_axi_*]]
set_io_pin_constraint -region top:$half-$die_width -group \
    -pin_names [port_names [get_ports m_axi_*]]

# link, configuration, clock, reset and scan face the spine
set spine_ports [port_names [get_ports {lo_* li_* cfg_* port_id* clk rst_n scan_* test_mode}]]
set_io_pin_constraint -region bottom:* -pin_names $spine_ports

# li_ready answers li_phase and li_data[63] in the same cycle, and lo_ready steers the
# link registers, so each handshake keeps its pins together
set_io_pin_constraint -group -pin_names [port_names [get_ports {li_valid li_ready li_phase* li_data[63]}]]
set_io_pin_constraint -group -pin_names [port_names [get_ports {lo_valid lo_ready lo_phase* lo_data[63]}]]

# every port on an edge
set placed_ports [concat [port_names [get_ports {s_axi_* m_axi_*}]] $spine_ports]
set loose {}
foreach port [port_names [concat [all_inputs] [all_outputs]]] {
    if {$port ni $placed_ports} {
        lappend loose $port
    }
}
if {[llength $loose] > 0} {
    error "floorplan: ports without an edge: $loose"
}

place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance $pin_corner_keepout

report_floorplan $::env(FLOW_REPORTS)/floorplan.rpt
write_db $::env(FLOW_OUT)

source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/procs.tcl

# outline from the slice outline
set slices [instances_of port_slice 8]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set die_width [expr {2 * $end_margin + 4 * $slice_width + 3 * $channel_width}]
set die_height [expr {2 * ($strip_height + $slice_height) + $spine_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set spine_bottom [expr {$strip_height + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "floorplan: die %.2f x %.2f um, spine %.2f to %.2f um" $die_width $die_height $spine_bottom $spine_top]

# slice grid and channel limit
foreach step [list $end_margin $channel_width $slice_width $strip_height $spine_height] {
    if {abs($step / $slice_grid - round($step / $slice_grid)) > 1e-6} {
        error "floorplan: $step um is off the $slice_grid um slice grid"
    }
}
if {$channel_width > 10} {
    error "floorplan: channels of $channel_width um are wider than 10 um"
}

# north row as drawn, south row mirrored
set index 0
foreach slice $slices {
    set column [expr {$index % 4}]
    set x [expr {$end_margin + $column * ($slice_width + $channel_width)}]
    if {$index < 4} {
        set y $spine_top
        set orientation R0
    } else {
        set y $strip_height
        set orientation MX
    }
    place_macro -macro_name [$slice getName] -location [list $x $y] -orientation $orientation -exact
    $slice setPlacementStatus LOCKED
    incr index
}

# no rows in the channels, and none against a slice edge, whose rails would lie on the slice's own
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [expr {$channel_width / 2.0}] -halo_width_y $slice_halo

# west and centre regions, each sized from its cells
set dbu [$block getDbUnitsPerMicron]
foreach group {west centre} {
    set region [odb::dbRegion_create $block $group]
    $region setRegionType EXCLUSIVE
    odb::dbGroup_create $region $group
}
puts "floorplan: [join_groups 1] cells in the west and centre groups"

set west_area [group_area [$block findGroup west]]
set centre_area [group_area [$block findGroup centre]]
set west_width [expr {ceil($west_area / $west_density / $spine_height / $slice_grid) * $slice_grid}]
set centre_width [expr {ceil($centre_area / $centre_density / $spine_height / $slice_grid / 2) * $slice_grid * 2}]
set centre_left [expr {$die_width / 2.0 - $centre_width / 2.0}]
if {$centre_left < $west_width} {
    error "floorplan: centre region of $centre_width um meets the west region"
}
foreach {group left right} [list west 0 $west_width centre $centre_left [expr {$centre_left + $centre_width}]] {
    odb::dbBox_create [$block findRegion $group] [expr {round($left * $dbu)}] [expr {round($spine_bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($spine_top * $dbu)}]
}
puts [format "floorplan: west region %.2f um wide for %.1f um2, centre region %.2f um wide for %.1f um2" \
    $west_width $west_area $centre_width $centre_area]

# axi ports in line with their slice pins
set axi_ports {}
foreach slice $slices {
    foreach iterm [$slice getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match {[sm]_axi_*} $pin]} {
            continue
        }
        set net [$iterm getNet]
        set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
        if {[llength $ports] != 1} {
            error "floorplan: [$slice getName]/$pin reaches [llength $ports] top ports"
        }
        set port [lindex $ports 0]
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [expr {[$slice getOrient] eq "R0" ? $die_height : 0}]
        place_pin -pin_name [$port getName] -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
        lappend axi_ports [$port getName]
    }
}
puts "floorplan: [llength $axi_ports] axi ports placed in line with their slice pins"

# scan ports of the eastern slices on the east edge of the spine, all other ports on the west edge
set east_ports {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {![regexp {^scan_(in|out)\[} [$port getName]] || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[[[$iterm getInst] getMaster] isBlock] && [ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] > $die_width} {
            lappend east_ports [$port getName]
            break
        }
    }
}
set spine_ports [port_names [get_ports $spine_pin_ports]]
set west_ports {}
set loose {}
foreach port [port_names [concat [all_inputs] [all_outputs]]] {
    if {$port in $east_ports || $port in $axi_ports} {
        continue
    }
    if {$port in $spine_ports} {
        lappend west_ports $port
    } else {
        lappend loose $port
    }
}
if {[llength $loose] > 0} {
    error "floorplan: ports without an edge: $loose"
}
set_io_pin_constraint -region left:$spine_bottom-$spine_top -pin_names $west_ports
set_io_pin_constraint -region right:$spine_bottom-$spine_top -pin_names $east_ports
place_pins -hor_layers $spine_pin_layers -ver_layers {M3 M5}
puts "floorplan: [llength $west_ports] ports on the west edge, [llength $east_ports] on the east edge"

report_floorplan $::env(FLOW_REPORTS)/floorplan.rpt
write_db $::env(FLOW_OUT)

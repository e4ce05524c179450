source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/procs.tcl

suppress_message STA 3793
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
read_guides $::env(FLOW_GUIDES)

# registers by their RTL name, without the suffix that synthesis gives the cell
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $::registers $name]
}

# the inverted output of a register: every flop of the top has QN alone
proc register_qn {name} {
    set iterm [[register $name] findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: register $name has no QN net"
    }
    return [$iterm getNet]
}

set original_insts {}
foreach inst [$block getInsts] {
    dict set original_insts [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set places [pin_places]
global_route -start_incremental

# new cells, each named eco_*, with the group whose region it must sit in
set added {}
# the new logic sits in the allocator loop, so it takes the fastest cells
set eco_vt SL
proc cell {kind name group args} {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$::eco_vt]
    if {$master eq "NULL"} {
        error "eco: no cell ${kind}_ASAP7_75t_$::eco_vt"
    }
    set inst [odb::dbInst_create $::block $master eco_$name]
    if {$group ne ""} {
        [$::block findGroup $group] addInst $inst
    }
    foreach {pin net} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $kind has no pin $pin"
        }
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $::block eco_net_$net]
        }
        $iterm connect $net
    }
    lappend ::added $inst
    return [output_of $inst]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco: [$inst getName] drives nothing"
}

# true of a net that reaches only scan inputs, through buffers at most
proc scan_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        if {[string match BUF* [[$load getMaster] getName]] && [scan_only [output_of $load]]} {
            continue
        }
        return 0
    }
    return 1
}

# moves the loads of a net, all but the given instances, to another net
proc move_loads {from to keep} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $keep} {
            continue
        }
        $iterm disconnect
        $iterm connect $to
        incr moved
    }
    return $moved
}

# urgent register on the clk side, beside the configuration state machine
set reset_qn [register_qn core_reset_n]
set state_qn [list [register_qn {u_config.state[0]}] [register_qn {u_config.state[1]}]]
set write_qn [register_qn u_config.access_write]
set kind_qn [list [register_qn {u_config.access_kind[0]}] [register_qn {u_config.access_kind[1]}]]
set reference [register {u_config.cfg_wdata[0]}]
set scan_enable_net [[$reference findITerm SE] getNet]

# written in the access state, by a write of kind 2
set access_idle [cell NOR3xp33 urgent_access_nor centre A [lindex $state_qn 0] B $write_qn C [lindex $kind_qn 1] Y urgent_access_nor]
set urgent_write [cell AND3x1 urgent_write centre A $access_idle B [lindex $state_qn 1] C [lindex $kind_qn 0] Y urgent_write]
set urgent_keep [cell INVx1 urgent_keep centre A $urgent_write Y urgent_keep]

set urgent_flops {}
set urgent_qn {}
for {set bit 0} {$bit < 5} {incr bit} {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] "u_config.urgent\\\[$bit\\\]\$_SDFFE_PN0P_"]
    [$block findGroup centre] addInst $flop
    lappend added $flop
    lappend urgent_flops $flop
    set qn [odb::dbNet_create $block eco_urgent_qn_$bit]
    [$flop findITerm QN] connect $qn
    [$flop findITerm CLK] connect [[[register "u_config.cfg_wdata\[$bit\]"] findITerm CLK] getNet]
    [$flop findITerm SE] connect $scan_enable_net
    lappend urgent_qn $qn
}
for {set bit 0} {$bit < 5} {incr bit} {
    set data_qn [register_qn "u_config.cfg_wdata\[$bit\]"]
    set held [cell AO22x1 urgent_mux_$bit centre A1 $urgent_write A2 $data_qn B1 $urgent_keep B2 [lindex $urgent_qn $bit] Y urgent_mux_$bit]
    set next [cell NOR2xp33 urgent_next_$bit centre A $reset_qn B $held Y urgent_next_$bit]
    [[lindex $urgent_flops $bit] findITerm D] connect $next
}

# urgent port and enable in both senses
set urgent {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend urgent [cell INVx2 urgent_$bit centre A [lindex $urgent_qn $bit] Y urgent_$bit]
}
set enable [lindex $urgent 4]

# read back in the settle state
set settle_idle [cell NOR3xp33 urgent_settle_nor centre A $reset_qn B [lindex $state_qn 1] C [lindex $kind_qn 1] Y urgent_settle_nor]
set urgent_read [cell AND3x1 urgent_read centre A $settle_idle B [lindex $state_qn 0] C [lindex $kind_qn 0] Y urgent_read]
for {set bit 0} {$bit < 5} {incr bit} {
    set read_flop [register "u_config.read_data\[$bit\]"]
    set data [[$read_flop findITerm D] getNet]
    set read_next [cell AO21x1 urgent_read_$bit centre A1 $urgent_read A2 [lindex $urgent $bit] B $data Y urgent_read_$bit]
    [$read_flop findITerm D] disconnect
    [$read_flop findITerm D] connect $read_next
}

# An urgent write of a port above 8 is refused like an unlisted address: the decoder sees
# address bit 1 set, and every register that a refused access loads takes the same values.
proc port_load_net {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
            return [output_of [$iterm getInst]]
        }
    }
    return $net
}
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend address [port_load_net "apb_paddr\[$bit\]"]
}
set wdata {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend wdata [port_load_net "apb_pwdata\[$bit\]"]
}
set pwrite [port_load_net apb_pwrite]
set high_clear [cell NOR4xp25 refuse_high west A [lindex $address 11] B [lindex $address 10] C [lindex $address 9] D [lindex $address 8] Y refuse_high]
set middle_clear [cell NOR4xp25 refuse_middle west A [lindex $address 7] B [lindex $address 6] C [lindex $address 5] D [lindex $address 4] Y refuse_middle]
set urgent_address [cell AND4x1 refuse_address west A $high_clear B $middle_clear C [lindex $address 3] D [lindex $address 2] Y refuse_address]
set above_eight [cell OA31x2 refuse_port west A1 [lindex $wdata 2] A2 [lindex $wdata 1] A3 [lindex $wdata 0] B1 [lindex $wdata 3] Y refuse_port]
set refuse_n [cell NAND3xp33 refuse_n west A $urgent_address B $above_eight C $pwrite Y refuse_n]
set refuse [cell NOR2xp33 refuse west A $refuse_n B [lindex $address 0] Y refuse]
set address_seen [cell OR2x2 refuse_bit1 west A [lindex $address 1] B $refuse Y refuse_bit1]
set keep [list eco_refuse_bit1]
move_loads [lindex $address 1] $address_seen $keep

# selects of the urgent port: with the enable, low active, and with the head valid of each input
set select_n {}
set request_n {}
for {set port 0} {$port < 9} {incr port} {
    set literals {}
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend literals [expr {($port >> $bit) & 1 ? [lindex $urgent $bit] : [lindex $urgent_qn $bit]}]
    }
    set select [cell NAND5xp2 select_$port centre A [lindex $literals 0] B [lindex $literals 1] C [lindex $literals 2] \
        D [lindex $literals 3] E $enable Y select_$port]
    lappend select_n $select
    set valid_qn [register_qn "g_input\[$port\].u_input.u_request_queue.valid"]
    lappend request_n [cell OR2x2 urgent_valid_$port centre A $select B $valid_qn Y urgent_valid_$port]
}

# positions below the urgent port, where the pointer is cleared for the override
set u0 [lindex $urgent 0]
set u1 [lindex $urgent 1]
set u2 [lindex $urgent 2]
set u3 [lindex $urgent 3]
set below [list \
    [cell OR4x1 below_0 centre A $u0 B $u1 C $u2 D $u3 Y below_0] \
    [cell OR3x1 below_1 centre A $u1 B $u2 C $u3 Y below_1] \
    [cell AO211x2 below_2 centre A1 $u1 A2 $u0 B $u2 C $u3 Y below_2] \
    [cell OR2x2 below_3 centre A $u2 B $u3 Y below_3] \
    [cell AO221x1 below_4 centre A1 $u2 A2 $u1 B1 $u2 B2 $u0 C $u3 Y below_4] \
    [cell AO21x1 below_5 centre A1 $u2 A2 $u1 B $u3 Y below_5] \
    [cell AO31x2 below_6 centre A1 $u2 A2 $u1 A3 $u0 B $u3 Y below_6] \
    $u3]

# The inverted twin of a cell, so that a register's data net can carry its complement.
set twins {AO221x1 AOI221xp5 AO21x1 AOI21xp5 AOI21x1 AO21x1 AOI22x1 AO22x1 OA33x2 OAI33xp33
    NAND2x1 AND2x2 OA21x2 OAI21xp5 OAI21x1 OA21x2 AO32x1 AOI32xp33 INVx1 {} AOI211x1 AO211x2 OA211x2 OAI211xp5
    AO22x1 AOI22xp5 AND2x2 NAND2xp5 NOR2x1 OR2x2 OR2x2 NOR2xp33 AOI22xp5 AO22x1}

# the complement of a register's data net, by the inverter that drives it, its driver's twin, or a new inverter
set twinned 0
proc data_complement {net name} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "eco: data net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> kind vt
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$kind eq "INVx1" || [string match INVx* $kind]} {
        return [list [[$driver findITerm A] getNet] 0]
    }
    if {$loads == 1 && [dict exists $::twins $kind] && [dict get $::twins $kind] ne ""} {
        set twin [[ord::get_db] findMaster [dict get $::twins $kind]_ASAP7_75t_$vt]
        if {$twin ne "NULL" && [$twin getWidth] <= [[$driver getMaster] getWidth]} {
            set location [$driver getLocation]
            if {[$driver swapMaster $twin]} {
                $driver setLocation {*}$location
                incr ::twinned
                return [list $net 1]
            }
        }
    }
    return [list [cell INVx1 $name centre A $net Y $name] 0]
}

# each request-class arbiter of outputs 0 to 7
for {set output 0} {$output < 8} {incr output} {
    set arbiter "g_output\[$output\].u_output.g_request.u_request_arbiter"
    set last_qn {}
    set destination_qn {}
    for {set port 0} {$port < 9} {incr port} {
        lappend last_qn [register_qn "$arbiter.last_source\[$port\]"]
        lappend destination_qn [register_qn "g_input\[$port\].u_input.u_request_queue.head_control_q\[[expr {7 + $output}]\]"]
    }

    # won the last grant, and requests this output
    set history {}
    set wants {}
    foreach group {0 3 6} {
        set pins {}
        set request_pins {}
        foreach pair {A B C} index [list $group [expr {$group + 1}] [expr {$group + 2}]] {
            lappend pins ${pair}1 [lindex $select_n $index] ${pair}2 [lindex $last_qn $index]
            lappend request_pins ${pair}1 [lindex $request_n $index] ${pair}2 [lindex $destination_qn $index]
        }
        lappend history [cell OAI222xp33 history_${output}_$group centre {*}$pins Y history_${output}_$group]
        lappend wants [cell OAI222xp33 wants_${output}_$group centre {*}$request_pins Y wants_${output}_$group]
    }
    set fresh [cell NOR3xp33 fresh_$output centre A [lindex $history 0] B [lindex $history 1] C [lindex $history 2] Y fresh_$output]
    set turn [cell OA31x2 turn_$output centre A1 [lindex $wants 0] A2 [lindex $wants 1] A3 [lindex $wants 2] B1 $fresh Y turn_$output]
    set turn_n [cell INVx2 turn_n_$output centre A $turn Y turn_n_$output]

    # the pointer's synchronous reset comes before the hold
    set hold_turn [cell NOR2x1 hold_turn_$output centre A $turn_n B $reset_qn Y hold_turn_$output]
    set hold_keep [cell OR2x2 hold_keep_$output centre A $turn_n B $reset_qn Y hold_keep_$output]


    # the pointer as the round robin sees it, and held through an override grant
    for {set port 0} {$port < 9} {incr port} {
        set pointer [register "$arbiter.pointer_mask\[$port\]"]
        set pointer_qn [[$pointer findITerm QN] getNet]
        if {$port < 8} {
            set seen [cell AO22x1 pointer_${output}_$port centre A1 $turn A2 [lindex $below $port] B1 $turn_n B2 $pointer_qn \
                Y pointer_${output}_$port]
        } else {
            set seen [cell AND2x2 pointer_${output}_$port centre A $turn_n B $pointer_qn Y pointer_${output}_$port]
        }

        # loads that only lead to scan inputs keep the register's own value
        set keep [list eco_pointer_${output}_$port]
        foreach iterm [$pointer_qn getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" || ([string match BUF* [[$load getMaster] getName]] && [scan_only [output_of $load]])} {
                lappend keep [$load getName]
            }
        }

        set data_iterm [$pointer findITerm D]
        lassign [data_complement [$data_iterm getNet] data_n_${output}_$port] data_n swapped
        set hold [cell AOI22x1 hold_${output}_$port centre A1 $hold_turn A2 $pointer_qn B1 $hold_keep B2 $data_n \
            Y hold_${output}_$port]
        $data_iterm disconnect
        $data_iterm connect $hold
        lappend keep eco_hold_${output}_$port eco_data_n_${output}_$port
        move_loads $pointer_qn $seen $keep
    }
}

# The new flops take the clock leaf of the data register beside them, which no clock gate
# holds, and join the top's fabric chains, one each and the fifth into the first, each
# ahead of the chain flop nearest its data.
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $load
        }
        if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
            set found [scan_successor [output_of $load]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc chain_flops {port} {
    set flops {}
    set flop [scan_successor [[$::block findBTerm $port] getNet]]
    while {$flop ne ""} {
        lappend flops $flop
        set flop [scan_successor [[$flop findITerm QN] getNet]]
    }
    return $flops
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

set chain_lengths {}
for {set bit 0} {$bit < 5} {incr bit} {
    set chain [lindex $scan_clk_chains [expr {$bit % [llength $scan_clk_chains]}]]
    set flop [lindex $urgent_flops $bit]
    lassign [[register "u_config.cfg_wdata\[$bit\]"] getLocation] x y
    set nearest ""
    foreach candidate [chain_flops "scan_in\[$chain\]"] {
        if {$nearest eq "" || [distance $candidate $x $y] < [distance $nearest $x $y]} {
            set nearest $candidate
        }
    }
    set si [$nearest findITerm SI]
    set previous [$si getNet]
    $si disconnect
    [$flop findITerm SI] connect $previous
    $si connect [[$flop findITerm QN] getNet]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    puts "eco: [$flop getName] ahead of [$nearest getName] in chain $chain"
}
foreach chain $scan_clk_chains {
    dict set chain_lengths $chain [llength [chain_flops "scan_in\[$chain\]"]]
}
puts "eco: chain lengths [dict values $chain_lengths]"

# new cells start at the middle of the cells they connect, then only they are legalized
foreach inst $added {
    if {[$inst getPlacementStatus] ne "NONE"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [[$peer getMaster] isBlock]} {
                continue
            }
            lassign [$peer getLocation] px py
            lappend xs $px
            lappend ys $py
        }
    }
    if {[llength $xs] == 0} {
        lassign [[register {u_config.cfg_wdata[0]}] getLocation] x y
    } else {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
# Drivers for the long nets of the new logic would take the change over its limit of 300
# cells (run e7: 116 buffers), so the new cells keep the sizes chosen here.
foreach inst [$block getInsts] {
    if {[dict exists $original_insts [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [$block findGroup [$region getName]] addInst $inst
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {[dict exists $original_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# The allocator's cells are packed, and the new cells crowd its pins: three sites of
# room on each side leave the router tracks to reach them.
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 3 -right 3
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_insts $name] && [lindex [dict get $original_insts $name] 1] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
global_route -end_incremental

# cells added and moved, against the routed base
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original_insts $name]} {
        continue
    }
    lassign [dict get $original_insts $name] location status master
    if {$location ne [$inst getLocation]} {
        incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $original_insts [$inst getName]]} {
        incr new_cells
    }
}
set removed [expr {[dict size $original_insts] + $new_cells - [llength [$block getInsts]]}]
puts "eco: $new_cells cells added, [expr {$new_cells - [llength $added]}] of them repair buffers, $moved moved,\
    $resized changed to their inverted twin, $removed removed"

# wires of the nets whose pins changed or moved
set rerouted [unroute_changed_nets $places]
puts "eco: $rerouted nets routed again"
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -droute_end_iter $route_iterations -output_drc $::env(FLOW_REPORTS)/eco.drc -verbose 1

# a route that stops short of clean is run again from where it stopped
set violations [router_markers $::env(FLOW_REPORTS)/eco_check.drc]
for {set round 1} {$violations > 0 && $round <= 8} {incr round} {
    puts "eco: $violations router violations, route again (round $round)"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
        -droute_end_iter $route_iterations -output_drc $::env(FLOW_REPORTS)/eco.drc -verbose 1
    set violations [router_markers $::env(FLOW_REPORTS)/eco_check.drc]
}
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/eco.antenna]
set faults [check_wiring]
if {$violations > 0 || $faults > 0 || $antennas > 0} {
    error "eco: $violations router violations, $antennas antenna violations, $faults wiring faults"
}

# timing on the extracted wires, in each corner, and the allocator's endpoints alone
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
set spef [file rootname $::env(FLOW_OUT)].spef
write_spef $spef
foreach corner $corners {
    read_spef -corner [string tolower $corner] $spef
}
report_stage eco extracted
set allocator_ends [get_pins -quiet [lmap pattern $allocator_patterns {string cat $pattern /D}]]
report_checks -path_delay max -to $allocator_ends -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap} -digits 1 > $::env(FLOW_REPORTS)/eco.allocator

set out [open $::env(FLOW_REPORTS)/eco.summary w]
puts $out "added $new_cells"
puts $out "moved $moved"
puts $out "twinned $resized"
puts $out "removed $removed"
puts $out "chains [dict values $chain_lengths]"
puts $out "rerouted $rerouted"
puts $out "violations $violations"
puts $out "antennas $antennas"
puts $out "wiring $faults"
close $out
if {$violations > 0 || $faults > 0 || $antennas > 0} {
    error "eco: $violations router violations, $antennas antenna violations, $faults wiring faults"
}

check_placement -verbose
check_macros
check_supplies
write_db $::env(FLOW_OUT)

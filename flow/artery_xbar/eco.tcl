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

# the routed base's wires, for the clock arrival at the leaves that the new flops may take
foreach corner $corners {
    read_spef -corner [string tolower $corner] [file rootname $::env(FLOW_IN)].spef
}
port_delays_on_parasitics

set original_insts {}
foreach inst [$block getInsts] {
    dict set original_insts [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set places [pin_places]
global_route -start_incremental

# new cells, each named eco_*, with the group whose region it must sit in, and the cells
# that some of them are placed between
set added {}
set anchors {}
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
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

# a scan flop of the top's kind, clocked once it is placed
set scan_enable_net [[[register {u_config.cfg_wdata[0]}] findITerm SE] getNet]
set new_flops {}
proc flop {master name kind data qn} {
    set flop [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "$name\$_${kind}_"]
    [$::block findGroup centre] addInst $flop
    lappend ::added $flop
    lappend ::new_flops $flop
    [$flop findITerm QN] connect $qn
    [$flop findITerm D] connect $data
    [$flop findITerm SE] connect $::scan_enable_net
    return $flop
}

# Urgent register on the clk side, beside the configuration bus. The arbiters read the port
# decoded among them, over paths that have two cycles.
set reset_qn [register_qn core_reset_n]
set state_qn [list [register_qn {u_config.state[0]}] [register_qn {u_config.state[1]}]]
set write_qn [register_qn u_config.access_write]
set kind_qn [list [register_qn {u_config.access_kind[0]}] [register_qn {u_config.access_kind[1]}]]

# written in the access state, by a write of kind 2
set access_idle [cell NOR3xp33 urgent_access_nor centre A [lindex $state_qn 0] B $write_qn C [lindex $kind_qn 1] Y urgent_access_nor]
set urgent_write [cell AND3x4 urgent_write centre A $access_idle B [lindex $state_qn 1] C [lindex $kind_qn 0] Y urgent_write]
set urgent_keep [cell INVx2 urgent_keep centre A $urgent_write Y urgent_keep]

# each bit's next value after the reset, and the flop
set urgent_qn {}
set next {}
set urgent_registers {}
for {set bit 0} {$bit < 5} {incr bit} {
    set data_qn [register_qn "u_config.cfg_wdata\[$bit\]"]
    set qn [odb::dbNet_create $block eco_urgent_qn_$bit]
    lappend urgent_qn $qn
    set held [cell AO22x1 urgent_mux_$bit centre A1 $urgent_write A2 $data_qn B1 $urgent_keep B2 $qn Y urgent_mux_$bit]
    lappend next [cell NOR2x2 urgent_next_$bit centre A $reset_qn B $held Y urgent_next_$bit]
    lappend urgent_registers [flop SDFHx4_ASAP7_75t_$eco_vt "u_config.urgent\\\[$bit\\\]" SDFFE_PP0P [lindex $next end] $qn]
}

# A write also sets urgent_settle for one cycle, which holds every turn off while the new
# value crosses to the arbiters. Its flop sits among them, and takes the reset once placed.
set settle_next [cell AND2x2 urgent_settle_next centre A $urgent_write Y urgent_settle_next]
set settle_qn [odb::dbNet_create $block eco_urgent_settle_qn]
set settle_flop [flop SDFHx4_ASAP7_75t_$eco_vt u_config.urgent_settle SDFF_PP0 $settle_next $settle_qn]

# urgent port decoded in both senses, and the enable
set urgent {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend urgent [cell INVx3 urgent_$bit centre A [lindex $urgent_qn $bit] Y urgent_$bit]
}
set enable [lindex $urgent 4]
set decoded_n {}
for {set port 0} {$port < 9} {incr port} {
    set pins {}
    foreach pin {A B C D} bit {0 1 2 3} {
        lappend pins $pin [expr {($port >> $bit) & 1 ? [lindex $urgent_qn $bit] : [lindex $urgent $bit]}]
    }
    lappend decoded_n [cell OR4x2 port_n_$port centre {*}$pins Y port_n_$port]
}
set decoded {}
for {set port 0} {$port < 9} {incr port} {
    lappend decoded [cell INVx2 port_$port centre A [lindex $decoded_n $port] Y port_$port]
}

# Read back in the settle state. No write is made in that state, so the next value equals the
# register.
set settle_idle [cell NOR3xp33 urgent_settle_nor centre A $reset_qn B [lindex $state_qn 1] C [lindex $kind_qn 1] Y urgent_settle_nor]
set urgent_read [cell AND3x1 urgent_read centre A $settle_idle B [lindex $state_qn 0] C [lindex $kind_qn 0] Y urgent_read]
for {set bit 0} {$bit < 5} {incr bit} {
    set read_flop [register "u_config.read_data\[$bit\]"]
    set data [[$read_flop findITerm D] getNet]
    set read_next [cell AO21x1 urgent_read_$bit centre A1 $urgent_read A2 [lindex $next $bit] B $data Y urgent_read_$bit]
    [$read_flop findITerm D] disconnect
    [$read_flop findITerm D] connect $read_next
}

# An urgent write of a port above 8 is refused like an unlisted address: the decoder sees
# address bit 1 set, and every register that a refused access loads takes the same values.
proc port_load_net {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]] && [$iterm isInputSignal]} {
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
set low_clear [cell NOR5xp2 refuse_low west A [lindex $address 7] B [lindex $address 6] C [lindex $address 5] D [lindex $address 4] \
    E [lindex $address 0] Y refuse_low]
set urgent_address [cell AND4x1 refuse_address west A $high_clear B $low_clear C [lindex $address 3] D [lindex $address 2] Y refuse_address]
set above_eight [cell OA31x2 refuse_port west A1 [lindex $wdata 2] A2 [lindex $wdata 1] A3 [lindex $wdata 0] B1 [lindex $wdata 3] Y refuse_port]
set address_seen [cell AO31x2 refuse_bit1 west A1 $urgent_address A2 $above_eight A3 $pwrite B [lindex $address 1] Y refuse_bit1]
move_loads [lindex $address 1] $address_seen [list eco_refuse_bit1]

# Values by random simulation, 256 patterns a net: registers, slices and ports are free,
# and every other net follows its cell's Liberty function.
set pattern_mask [expr {(1 << 256) - 1}]
expr {srand(11)}
proc random_word {} {
    set word 0
    for {set k 0} {$k < 8} {incr k} {
        set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
    }
    return $word
}

set functions {}
proc cell_function {master pin} {
    set key $master/$pin
    if {![dict exists $::functions $key]} {
        set port [lindex [get_lib_pins -quiet */$key] 0]
        if {$port eq ""} {
            error "eco: no Liberty pin $key"
        }
        set function [get_property $port function]
        if {$function eq ""} {
            error "eco: $key has no function"
        }
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} function
        dict set ::functions $key [string map {! ~ * & + |} $function]
    }
    return [dict get $::functions $key]
}

set register_values {}
proc register_value {inst} {
    if {![dict exists $::register_values $inst]} {
        dict set ::register_values $inst [random_word]
    }
    return [dict get $::register_values $inst]
}

set net_values {}
proc net_value {net} {
    if {[dict exists $::net_values $net]} {
        return [dict get $::net_values $net]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        set value [random_word]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            set value [random_word]
        } elseif {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
            set value [expr {~[register_value $inst] & $::pattern_mask}]
        } elseif {[string match TIEHI* $master]} {
            set value $::pattern_mask
        } elseif {[string match TIELO* $master]} {
            set value 0
        } else {
            set function [cell_function $master $pin]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set in([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
                }
            }
            set value [expr "($function) & \$::pattern_mask"]
        }
    }
    dict set ::net_values $net $value
    return $value
}

proc q_value {name} {
    register_value [register $name]
}

# the clock leaf of a register, which no clock gate may hold
proc ungated_leaf {inst} {
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $leaf
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            error "eco: clock of [$inst getName] is gated by [[$driver getInst] getName]"
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $leaf
        }
        set net [$input getNet]
    }
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

# nets that carry the reset, down the buffers and inverters from core_reset_n, in both senses
set reset_nets {}
set reset_n_nets {}
set pending [list $reset_qn 1]
while {[llength $pending] > 0} {
    set pending [lassign $pending net active]
    if {$active} {
        lappend reset_nets $net
    } else {
        lappend reset_n_nets $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend pending [output_of [$iterm getInst]] $active
        } elseif {[regexp {^INV} $master]} {
            lappend pending [output_of [$iterm getInst]] [expr {!$active}]
        }
    }
}

proc nearest_net {nets x y} {
    set best ""
    foreach net $nets {
        if {[driver_of $net] eq ""} {
            continue
        }
        set inst [[driver_of $net] getInst]
        if {$best eq "" || [distance $inst $x $y] < $best_distance} {
            set best $net
            set best_distance [distance $inst $x $y]
        }
    }
    return $best
}

# The inverted twin of a cell, so that a register's data net can carry its complement.
set twins {AO221x1 AOI221xp5 AO21x1 AOI21xp5 AOI21x1 AO21x1 AOI22x1 AO22x1 OA33x2 OAI33xp33
    NAND2x1 AND2x2 OA21x2 OAI21xp5 OAI21x1 OA21x2 AO32x1 AOI32xp33 INVx1 {} AOI211x1 AO211x2 OA211x2 OAI211xp5
    AO22x1 AOI22xp5 AND2x2 NAND2xp5 NOR2x1 OR2x2 OR2x2 NOR2xp33 AOI22xp5 AO22x1 AO331x1 AOI331xp33}

# the complement of a register's data net, by the inverter that drives it, its driver's twin, or a new inverter
proc data_complement {net name} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "eco: data net [$net getName] has no driver"
    }
    set driver [$driver getInst]
    set master [[$driver getMaster] getName]
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> kind vt
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[string match INVx* $kind]} {
        return [[$driver findITerm A] getNet]
    }
    if {$loads == 1 && [dict exists $::twins $kind] && [dict get $::twins $kind] ne ""} {
        set twin [[ord::get_db] findMaster [dict get $::twins $kind]_ASAP7_75t_$vt]
        if {$twin ne "NULL" && [$twin getWidth] <= [[$driver getMaster] getWidth]} {
            set location [$driver getLocation]
            if {[$driver swapMaster $twin]} {
                $driver setLocation {*}$location
                return $net
            }
        }
    }
    return [cell INVx1 $name centre A $net Y $name]
}

# true of a load whose logic reaches only the pointer of the arbiter
proc pointer_only {iterm arbiter} {
    set pending [list $iterm]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending iterm]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
            set end [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![regexp {^(.*)\.pointer_mask\[[0-8]\]\$_[A-Z0-9_]+_/D$} $end -> owner] || $owner ne $arbiter} {
                return 0
            }
            continue
        }
        set out [output_of $inst]
        if {[dict exists $seen $out]} {
            continue
        }
        dict set seen $out 1
        foreach load [$out getITerms] {
            if {[$load isInputSignal]} {
                lappend pending $load
            }
        }
    }
    return 1
}

proc term_order {a b} {
    if {[llength $a] != [llength $b]} {
        return [expr {[llength $b] - [llength $a]}]
    }
    set xa [lindex [[[driver_of [lindex $a 1]] getInst] getLocation] 0]
    set xb [lindex [[[driver_of [lindex $b 1]] getInst] getLocation] 0]
    expr {$xa - $xb}
}

# each request-class arbiter of outputs 0 to 7
set muxes 0
for {set output 0} {$output < 8} {incr output} {
    set arbiter "g_output\[$output\].u_output.g_request.u_request_arbiter"

    # the round robin's winner by its function
    set request {}
    set pointer {}
    for {set port 0} {$port < 9} {incr port} {
        set queue "g_input\[$port\].u_input.u_request_queue"
        lappend request [expr {[q_value $queue.valid] & [q_value "$queue.head_control_q\[[expr {7 + $output}]\]"]}]
        lappend pointer [q_value "$arbiter.pointer_mask\[$port\]"]
    }
    set masked_any 0
    foreach requested $request mask $pointer {
        set masked_any [expr {$masked_any | ($requested & $mask)}]
    }
    set winners {}
    set masked_before 0
    set request_before 0
    for {set port 0} {$port < 9} {incr port} {
        set requested [lindex $request $port]
        set masked [expr {$requested & [lindex $pointer $port]}]
        lappend winners [expr {(($masked_any & $masked & ~$masked_before) | (~$masked_any & $requested & ~$request_before)) & $pattern_mask}]
        set masked_before [expr {$masked_before | $masked}]
        set request_before [expr {$request_before | $requested}]
    }

    # The winner nets cut every path from the pointer to the arbiter's other registers and
    # outputs, so that moving their loads behind a multiplexer gives the override's choice.
    set cut {}
    set pending {}
    set seen {}
    set ends {}
    for {set port 0} {$port < 9} {incr port} {
        lappend pending [[[register "$arbiter.pointer_mask\[$port\]"] findITerm QN] getNet]
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
                lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            set out [output_of $inst]
            if {[dict exists $seen $out]} {
                continue
            }
            dict set seen $out 1
            set value [net_value $out]
            set port [lsearch -exact $winners $value]
            if {$port >= 0} {
                dict lappend cut $port [list $out 1]
                continue
            }
            set port [lsearch -exact $winners [expr {~$value & $pattern_mask}]]
            if {$port >= 0} {
                dict lappend cut $port [list $out 0]
                continue
            }
            lappend pending $out
        }
    }
    foreach end $ends {
        set end [string map {\\ {}} $end]
        set pointer_data [regexp {^(.*)\.pointer_mask\[[0-8]\]\$_[A-Z0-9_]+_/D$} $end -> owner]
        if {!($pointer_data && $owner eq $arbiter) && ![string match */SI $end]} {
            error "eco: output $output: the pointer reaches $end outside the winner nets"
        }
    }

    # The complement of each input's request as the round robin has it, else the valid and
    # destination nearest to the arbiter, so that the flops along the spine take no new loads.
    set fanin {}
    set pending [lmap entry [concat {*}[dict values $cut]] {lindex $entry 0}]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        set driver [driver_of $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        foreach iterm [[$driver getInst] getITerms] {
            set input [$iterm getNet]
            if {![$iterm isInputSignal] || $input eq "NULL" || [dict exists $seen $input]} {
                continue
            }
            dict set seen $input 1
            dict lappend fanin [net_value $input] $input
            lappend pending $input
        }
    }
    lassign [[register "$arbiter.pointer_mask\[0\]"] getLocation] x y
    set port_n $decoded_n
    set terms {}
    for {set port 0} {$port < 9} {incr port} {
        set queue "g_input\[$port\].u_input.u_request_queue"
        set valid_qn [register_qn $queue.valid]
        set destination_qn [register_qn "$queue.head_control_q\[[expr {7 + $output}]\]"]
        set request_n [expr {[net_value $valid_qn] | [net_value $destination_qn]}]
        if {[dict exists $fanin $request_n]} {
            lappend terms [list [lindex $port_n $port] [nearest_net [dict get $fanin $request_n] $x $y]]
        } else {
            set term [list [lindex $port_n $port]]
            # a buffered copy of the flop's output, where there is one, keeps its wire short
            foreach flop_qn [list $valid_qn $destination_qn] {
                set copies [list $flop_qn]
                if {[dict exists $fanin [net_value $flop_qn]]} {
                    set copies [lsearch -all -inline -exact -not [dict get $fanin [net_value $flop_qn]] $flop_qn]
                }
                if {[llength $copies] == 0} {
                    set copies [list $flop_qn]
                }
                lappend term [nearest_net $copies $x $y]
            }
            lappend terms $term
        }
    }

    # Requests this output, and won the last grant. The widest terms go first, as the cells
    # have them there, and neighbours share a cell.
    set terms [lsort -command term_order $terms]
    set wants {}
    foreach group {0 3 6} {
        set pins {}
        foreach pair {A B C} term [lrange $terms $group [expr {$group + 2}]] {
            set pins [concat $pins [list ${pair}1 [lindex $term 0] ${pair}2 [lindex $term 1]]]
            if {[llength $term] == 3} {
                lappend pins ${pair}3 [lindex $term 2]
            }
        }
        set long [llength [lsearch -all -glob $pins ?3]]
        if {$long == 0} {
            set kind OA222x2
        } elseif {$long == 1} {
            # a two-literal term repeats its port, as the cell has one short term
            lappend pins B3 [lindex $pins [expr {[lsearch -exact $pins B1] + 1}]]
            set kind OA332x2
        } elseif {$long == 2} {
            set kind OA332x2
        } else {
            set kind OA333x2
        }
        lappend wants [cell $kind wants_${output}_$group centre {*}$pins Y wants_${output}_$group]
        dict set anchors [lindex $added end] [concat [list [register "$arbiter.pointer_mask\[0\]"]] \
            [lmap term [lrange $terms $group [expr {$group + 2}]] {[driver_of [lindex $term 1]] getInst}]]
    }
    set history {}
    foreach group {0 3 6} {
        set pins {}
        foreach pair {A B C} index [list $group [expr {$group + 1}] [expr {$group + 2}]] {
            lappend pins ${pair}1 [lindex $port_n $index] ${pair}2 [register_qn "$arbiter.last_source\[$index\]"]
        }
        lappend history [cell OA222x2 history_${output}_$group centre {*}$pins Y history_${output}_$group]
    }
    set fresh [cell AND5x2 fresh_$output centre A [lindex $history 0] B [lindex $history 1] C [lindex $history 2] \
        D $enable E $settle_qn Y fresh_$output]
    set wanted [cell NAND3x2 wanted_$output centre A [lindex $wants 0] B [lindex $wants 1] C [lindex $wants 2] \
        Y wanted_$output]

    # The turn is wanted and fresh. The multiplexers take the two apart, which saves the turn
    # a gate, and its complement; the pointer's hold takes its own pair and the reset.
    set turn_n [cell NAND2x2 turn_n_$output centre A $wanted B $fresh Y turn_n_$output]
    set hold_turn [cell AND2x2 hold_turn_$output centre A $wanted B $fresh Y hold_turn_$output]
    set hold_keep [cell INVx2 hold_keep_$output centre A $hold_turn Y hold_keep_$output]
    set reset_n [nearest_net $reset_n_nets $x $y]

    # The choice after the round robin, from the first net of each sense that the winner's
    # logic drives. Loads that lead only to the pointer keep the round robin's net, because
    # the pointer holds through an override grant.
    for {set port 0} {$port < 9} {incr port} {
        if {![dict exists $cut $port]} {
            error "eco: output $output: no net carries the winner $port"
        }
        set roots {1 {} 0 {}}
        foreach entry [dict get $cut $port] {
            lassign $entry net sense
            set inst [[driver_of $net] getInst]
            set copy 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [lsearch -index 0 [dict get $cut $port] [$iterm getNet]] >= 0} {
                    set copy 1
                }
            }
            if {!$copy} {
                dict lappend roots $sense $net
            }
        }
        foreach sense {1 0} other [list [lindex $decoded $port] [lindex $decoded_n $port]] name {choice choice_n} {
            set nets [lsort -command {apply {{a b} {expr {[llength [$b getITerms]] - [llength [$a getITerms]]}}}} \
                [dict get $roots $sense]]
            if {[llength $nets] == 0} {
                continue
            }
            set mux [cell AO32x2 ${name}_${output}_$port centre A1 $other A2 $wanted A3 $fresh B1 [lindex $nets 0] \
                B2 $turn_n Y ${name}_${output}_$port]
            foreach net $nets {
                set keep [list eco_${name}_${output}_$port]
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [pointer_only $iterm $arbiter]} {
                        lappend keep [[$iterm getInst] getName]
                    }
                }
                move_loads $net $mux $keep
            }
            set between [list [[driver_of [lindex $nets 0]] getInst]]
            foreach iterm [[output_of [lindex $added end]] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend between [$iterm getInst]
                }
            }
            dict set anchors [lindex $added end] $between
            incr muxes
        }
    }

    # The pointer holds through an override grant. In reset the hold is off, so the pointer
    # takes its reset value whether the turn is on or not.
    for {set port 0} {$port < 9} {incr port} {
        set pointer_flop [register "$arbiter.pointer_mask\[$port\]"]
        set data_iterm [$pointer_flop findITerm D]
        set data_n [data_complement [$data_iterm getNet] data_n_${output}_$port]
        set hold [cell AOI32xp33 hold_${output}_$port centre A1 $hold_turn A2 $reset_n \
            A3 [[$pointer_flop findITerm QN] getNet] B1 $hold_keep B2 $data_n Y hold_${output}_$port]
        $data_iterm disconnect
        $data_iterm connect $hold
        dict set anchors [lindex $added end] [list $pointer_flop [[driver_of $data_n] getInst]]
    }
}
puts "eco: $muxes choice multiplexers"

# New cells start at the middle of the cells they connect, or of their anchors, then only
# they are legalized. The urgent port and the reset reach every arbiter and pull no cell.
set broadcast [concat $urgent_qn $urgent $decoded_n $decoded $settle_qn $reset_nets $reset_n_nets]
proc place_at_peers {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20
            || $net in $::broadcast} {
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
foreach inst $added {
    if {[dict exists $anchors $inst]} {
        set xs {}
        set ys {}
        foreach anchor [dict get $anchors $inst] {
            lassign [$anchor getLocation] px py
            lappend xs $px
            lappend ys $py
        }
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    } else {
        place_at_peers $inst
    }
}

# The decoded port and urgent_settle serve every arbiter, so they go to the middle of their loads.
set spread [concat [lmap net $decoded {[driver_of $net] getInst}] [lmap net $decoded_n {[driver_of $net] getInst}] \
    [lmap net $urgent {[driver_of $net] getInst}] $settle_flop]
foreach inst $spread {
    set xs {}
    set ys {}
    foreach iterm [[output_of $inst] getITerms] {
        if {[$iterm isInputSignal] && ![string match eco_urgent_mux_* [[$iterm getInst] getName]]} {
            lassign [[$iterm getInst] getLocation] px py
            lappend xs $px
            lappend ys $py
        }
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# Each URGENT flop goes beside the configuration register that holds its data, with its next
# value formed beside it from a nearby copy of the reset.
set xs {}
set ys {}
foreach flop $urgent_registers bit {0 1 2 3 4} {
    lassign [[register "u_config.cfg_wdata\[$bit\]"] getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    lappend xs $x
    lappend ys $y
    foreach name [list eco_urgent_mux_$bit eco_urgent_next_$bit] {
        [$block findInst $name] setLocation $x $y
    }
    set reset_pin [[$block findInst eco_urgent_next_$bit] findITerm A]
    $reset_pin disconnect
    $reset_pin connect [nearest_net $reset_nets $x $y]
}
[$block findInst eco_urgent_keep] setLocation [expr {round([tcl::mathop::+ {*}$xs] / 5.0)}] \
    [expr {round([tcl::mathop::+ {*}$ys] / 5.0)}]
lassign [$settle_flop getLocation] x y
[$block findInst eco_urgent_settle_next] setLocation $x $y
[[$block findInst eco_urgent_settle_next] findITerm B] connect [nearest_net $reset_n_nets $x $y]

# The URGENT flops stand about 130 um from the decoders in the middle of the arbiters. From the
# flop alone that wire reached eco_port_n_3/A at 397.9 ps of slew at SS (893 ps top), so a
# buffer halfway takes the far loads of each flop whose loads lie further off than this.
set repeat_distance [ord::microns_to_dbu 60]
foreach flop $urgent_registers bit {0 1 2 3 4} {
    set qn [lindex $urgent_qn $bit]
    set xs {}
    set ys {}
    foreach iterm [$qn getITerms] {
        if {[$iterm isInputSignal] && ![string match eco_urgent_mux_* [[$iterm getInst] getName]]} {
            lassign [[$iterm getInst] getLocation] px py
            lappend xs $px
            lappend ys $py
        }
    }
    lassign [$flop getLocation] x y
    set middle_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set middle_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {hypot($middle_x - $x, $middle_y - $y) < $repeat_distance} {
        continue
    }
    set repeated [cell BUFx4 urgent_repeat_$bit centre A $qn Y urgent_repeat_$bit]
    move_loads $qn $repeated [list eco_urgent_mux_$bit eco_urgent_repeat_$bit]
    set repeater [[driver_of $repeated] getInst]
    $repeater setLocation [expr {($x + $middle_x) / 2}] [expr {($y + $middle_y) / 2}]
    $repeater setPlacementStatus PLACED
}

# The settle state's read enable sits among the configuration bus's state flops. Taken from
# core_reset_n itself, it loaded that flop's net with a long wire (486 ps of slew at SS, run e50).
set settle_nor [$block findInst eco_urgent_settle_nor]
lassign [$settle_nor getLocation] x y
set reset_pin [$settle_nor findITerm A]
$reset_pin disconnect
$reset_pin connect [nearest_net $reset_nets $x $y]

# urgent_settle launches into the turn, so the new flops take the earliest clock leaf within
# 30 um that no clock gate holds, beside a scan flop, whose scan enable and chain they share.
proc clock_arrival {inst} {
    get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}
set leaf_mates {}
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set nearest ""
    foreach candidate [dict values $registers] {
        if {[distance $candidate $x $y] > 30000 || ![string match SDF* [[$candidate getMaster] getName]]
            || [catch {ungated_leaf $candidate}]} {
            continue
        }
        if {$nearest eq "" || [clock_arrival $candidate] < [clock_arrival $nearest]} {
            set nearest $candidate
        }
    }
    [$flop findITerm CLK] connect [ungated_leaf $nearest]
    dict set leaf_mates $flop $nearest
}

# Scan enable from the leaf mate's branch of the scan_en tree. Taken from one configuration
# register, it reached urgent_settle among the arbiters at 547 ps of slew (e39, sign-off at SS).
foreach flop $new_flops {
    set mate [dict get $leaf_mates $flop]
    set mate_enable [$mate findITerm SE]
    if {$mate_enable eq "NULL" || [$mate_enable getNet] eq "NULL"} {
        error "eco: leaf mate [$mate getName] of [$flop getName] has no scan enable"
    }
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect [$mate_enable getNet]
}

proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $load
        }
        if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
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

# Each new flop goes ahead of the register whose leaf it took, so that the shift from it sees
# no clock skew; a flop whose mate is on no fabric chain goes ahead of the nearest chain flop.
set chain_of {}
foreach chain $scan_clk_chains {
    foreach member [chain_flops "scan_in\[$chain\]"] {
        dict set chain_of $member $chain
    }
}
set chain_lengths {}
set index 0
foreach flop $new_flops {
    set nearest [dict get $leaf_mates $flop]
    if {[dict exists $chain_of $nearest]} {
        set chain [dict get $chain_of $nearest]
    } else {
        set chain [lindex $scan_clk_chains [expr {$index % [llength $scan_clk_chains]}]]
        incr index
        lassign [$flop getLocation] x y
        set nearest ""
        foreach candidate [chain_flops "scan_in\[$chain\]"] {
            if {$candidate in $new_flops} {
                continue
            }
            if {$nearest eq "" || [distance $candidate $x $y] < [distance $nearest $x $y]} {
                set nearest $candidate
            }
        }
    }
    set si [$nearest findITerm SI]
    set previous [$si getNet]
    $si disconnect
    [$flop findITerm SI] connect $previous
    $si connect [[$flop findITerm QN] getNet]
    puts "eco: [$flop getName] ahead of [$nearest getName] in chain $chain"
}
foreach chain $scan_clk_chains {
    dict set chain_lengths $chain [llength [chain_flops "scan_in\[$chain\]"]]
}
puts "eco: chain lengths [dict values $chain_lengths]"

# the revision's chain report, in the stitch stage's form, for the scan shift check
set stitched 0
set report [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
foreach chain [concat $scan_clk_chains [list $scan_pclk_chain]] {
    set flops [chain_flops "scan_in\[$chain\]"]
    if {[llength $flops] == 0} {
        error "eco: chain $chain has no flops"
    }
    puts $report "chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    incr stitched [llength $flops]
}
close $report
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$stitched != $scan_flops} {
    error "eco: [expr {$scan_flops - $stitched}] scan flops are in no chain"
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

# The revision's constraints add the two-cycle paths from the URGENT flops, which exist only
# from here, so the part of its SDC that follows the base's is read now.
set in [open $::env(FLOW_BASE_SDC)]
set base_sdc [read $in]
close $in
set in [open $::env(FLOW_SDC)]
set revision_sdc [read $in]
close $in
if {[string first $base_sdc $revision_sdc] != 0} {
    error "eco: $::env(FLOW_SDC) is not the base constraints with lines added"
}
set out [open $::env(FLOW_REPORTS)/eco_added.sdc w]
puts $out [string range $revision_sdc [string length $base_sdc] end]
close $out
read_sdc $::env(FLOW_REPORTS)/eco_added.sdc
# the constraints' own list of the flops
if {[llength $urgent_flops] != 5} {
    error "eco: the revision's constraints name [llength $urgent_flops] URGENT flops"
}

# timing on the extracted wires, in each corner, and the allocator's endpoints alone
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
set spef [file rootname $::env(FLOW_OUT)].spef
write_spef $spef
foreach corner $corners {
    read_spef -corner [string tolower $corner] $spef
}

# Late paths are repaired by threshold alone. A cell on them takes a faster twin in place, whose
# pins are those of the cell it replaces, so no cell moves and no wire changes. The margin is the
# base's after routing, and the last-gasp step, which would adjust the clock tree, is left out.
# The output ports' hold is left to sign-off, as in the base's repairs (procs.tcl).
set_false_path -hold -to [hold_left_to_signoff]
set places_before_repair [pin_places]
set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_timing -setup -setup_margin $routed_setup_margin -sequence vt_swap -skip_last_gasp
set swapped 0
set taken_back 0
set hold_added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
        if {[string match hold* $name] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend hold_added $inst
            continue
        }
        error "eco: setup repair added $name"
    }
    lassign [dict get $before_repair $name] master location
    set now [[$inst getMaster] getName]
    if {$location ne [$inst getLocation]} {
        error "eco: setup repair moved $name"
    }
    if {$master eq $now} {
        continue
    }
    # a swap to another cell of other pins or width, which the kit's thresholds do not all have
    # (BUFx5 is RVT only), is taken back, since the old cell was legal where it stands
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $master {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $now {}]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        puts "eco: setup repair's change of $name from $master to $now taken back"
        incr taken_back
        continue
    }
    set output [output_of $inst]
    if {[$output getSigType] eq "CLOCK"} {
        error "eco: setup repair changed $name on the clock tree"
    }
    incr swapped
}
puts "eco: $swapped cells changed to a faster threshold, $taken_back other changes taken back"

# Where a faster threshold cuts a path's hold under its margin, the repair puts a hold buffer
# in (the 893 ps grade's revision, one at a scan input). Such buffers are placed among the
# fixed cells and their nets routed again.
if {[llength $hold_added]} {
    foreach inst [$block getInsts] {
        if {$inst ni $hold_added && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend relocked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $relocked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    global_route -end_incremental
    incr rerouted [unroute_changed_nets $places_before_repair]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
        -droute_end_iter $route_iterations -output_drc $::env(FLOW_REPORTS)/eco_hold.drc -verbose 1
    set violations [router_markers $::env(FLOW_REPORTS)/eco_check.drc]
    set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/eco.antenna]
    set faults [check_wiring]
    incr new_cells [llength $hold_added]
    extract_parasitics
    write_spef $spef
    foreach corner $corners {
        read_spef -corner [string tolower $corner] $spef
    }
    puts "eco: [llength $hold_added] hold buffers from the setup repair, placed and routed"
}
report_stage eco extracted
if {[file size $::env(FLOW_REPORTS)/eco.drv] > 0} {
    error "eco: slew, capacitance or fanout violations after the change (reports/eco.drv)"
}

# The timer gives nets under case analysis no slew, so the new flops' scan enables are checked
# with the scan ports free.
unset_case_analysis [get_ports {scan_en test_mode}]
set enable_pins [get_pins [lmap flop $new_flops {string cat [$flop getName] /SE}]]
set enable_over 0
set out [open $::env(FLOW_REPORTS)/eco.scan_enable w]
foreach pin $enable_pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $out [format "%-40s %6.1f" [get_full_name $pin] $slew]
    if {$slew > 320} {
        incr enable_over
    }
}
close $out
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$enable_over > 0} {
    error "eco: $enable_over scan enable pins of the new flops over 320 ps"
}
set allocator_ends [get_pins -quiet [lmap pattern $allocator_patterns {string cat $pattern /D}]]
report_checks -path_delay max -to $allocator_ends -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap} -digits 1 > $::env(FLOW_REPORTS)/eco.allocator

set out [open $::env(FLOW_REPORTS)/eco.summary w]
puts $out "added $new_cells"
puts $out "hold_buffers [llength $hold_added]"
puts $out "moved $moved"
puts $out "twinned $resized"
puts $out "threshold_swapped $swapped"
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

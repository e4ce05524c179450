source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/procs.tcl
set_repair_price

suppress_message STA 3793
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
read_guides $::env(FLOW_GUIDES)

# timing and limits on the extracted wires, the one extraction read into each corner on its own
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
set spef [file rootname $::env(FLOW_OUT)].spef
write_spef $spef
foreach corner $corners {
    read_spef -corner [string tolower $corner] $spef
}
port_delays_on_parasitics
report_stage repair_routed_initial extracted
set places [pin_places]

# Long nets along the spine come out of detailed routing with up to 1.6 times the slew that the
# global routes foretold, so their drivers are sized up here, a step at a time, on these wires.
global_route -start_incremental
route_long_nets_high $long_net_span $long_net_layers
set resized [upsize_slew_drivers $routed_slew_limit $::env(FLOW_REPORTS)/repair_routed.slew]
puts "repair: $resized drivers sized up for slew"

# Registers at the AHB-Lite ports must be clocked within 5% of the period of the mean arrival,
# which the tree's estimate before routing cannot hold for the bridge's gated branches.
set allowed [expr {$port_register_share * [get_property [get_clocks clk] period] - $port_register_margin}]
set settled [settle_port_registers $port_register_ports $allowed $::env(FLOW_REPORTS)/repair_routed.port_registers]
puts "repair: $settled port register clock buffers taken out"

# The port delays count from the mean clock arrival, which this session and sign-off still place a
# few ps apart on the same wires (7 ps on an input path of the 893 ps top at SS), so hold from the
# ports is left to sign-off. This extraction also reads the clock trunks with up to 7% less
# capacitance than sign-off's: the same timer on t21 gave the worst hold at FF as +9.6 ps here and
# +1.5 ps with sign-off's parasitics, and the hold margin covers that. The scan inputs are the
# exception: they carry data only in shift, with hundreds of ps of setup to spare, and flat timing,
# whose mean arrival takes in the slices' registers, read scan_in[33] into g_input[2]'s queue at
# -2.9 ps at FF (t30), where sign-off with the slice abstract read +1.7 ps. Their hold is repaired
# here. The AHB-Lite inputs are repaired here too, as far as their setup allows: release 1.0 (run t32)
# ended this stage with ahb_hready through one AND4 into the enable of the bridge's address clock
# gate at -1.8 ps at FF, whose clock arrives 39 ps after the mean, while sign-off read the path as
# met. The settings list the inputs that are repaired here (routed_hold_inputs).
set hold_left_to_signoff {}
foreach port [all_inputs] {
    if {![matches_any [get_full_name $port] $routed_hold_inputs]} {
        lappend hold_left_to_signoff $port
    }
}
set_false_path -hold -from $hold_left_to_signoff
set_false_path -hold -to [hold_left_to_signoff]
repair_hold -hold_margin $routed_hold_margin -few_cells -skip_last_gasp
repair_timing -setup -setup_margin $routed_setup_margin -few_cells -skip_last_gasp

# A slice's AXI inputs count from the ports at the mean, and its clock from the alignment of its
# earliest registers, which left s_axi_wvalid of u_slice2 at -1.5 ps at SS on the 893 ps top. A
# slice whose AXI inputs still come short here gets one more alignment buffer at a time, as long as
# every path into the slice keeps the hold margin and every path out of it the setup margin.
foreach slice [instances_of port_slice 8] {
    set name [$slice getName]

    # The step is the delay of the alignment buffer that drives the slice's clock pin now, late
    # for setup and early for hold.
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/clk]] -filter "direction == output"]
    set step 0
    set early_step 0
    if {[string match ${name}_clock* [get_full_name [get_cells -of_objects $driver]]]} {
        set buffer [get_full_name [get_cells -of_objects $driver]]
        set step [expr {[get_property [get_pins $buffer/Y] arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise]}]
        set early_step [expr {[get_property [get_pins $buffer/Y] arrival_min_rise] - [get_property [get_pins $buffer/A] arrival_min_rise]}]
    }
    set axi [get_pins -quiet "$name/s_axi_* $name/m_axi_*" -filter "direction == input"]
    set inputs {}
    foreach pin [get_pins -quiet $name/* -filter "direction == input"] {
        if {[get_full_name $pin] ne "$name/clk"} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -quiet $name/* -filter "direction == output"]
    for {set added 0} {$added < 2 && $step > 0} {incr added} {
        set setup [worst_pin_slack $axi slack_max]
        if {$setup >= $slice_input_setup_margin
            || [worst_pin_slack $inputs slack_min] - $early_step < $routed_hold_margin
            || [worst_pin_slack $outputs slack_max] - $step < $slice_input_setup_margin} {
            break
        }
        set cell [insert_buffer -buffer_cell $slice_clock_buffer -load_pins [get_pins $name/clk] \
            -buffer_name ${name}_clock -net_name ${name}_clock]

        # beside the buffer that drove the pin, as the chain's other buffers are
        set inst [$block findInst [get_full_name $cell]]
        lassign [[$block findInst $buffer] getLocation] x y
        $inst setLocation $x $y
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    [$block findGroup [$region getName]] addInst $inst
                }
            }
        }
        puts [format "repair: %s clock later by one buffer, its AXI inputs at %.1f ps" $name $setup]
    }
}

# A clock gate sits ahead of its registers' tree, so its enable is timed against a clock up to
# 213 ps earlier than the flops that launch it (943 ps top: g_input[8]'s request queue slot
# gate, -0.4 ps here and -12.9 ps at sign-off, where repair stopped on cost). A gate whose
# enable reads under 10 ps gets one more buffer on its clock at a time, up to the setup margin,
# kept only where that raises the worse of the enable's and the gated registers' setup slack and
# the enable keeps the hold margin. The registers' data are repaired for hold after it.
set gate_enable_margin 10
set gate_buffers 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set name [$gate getName]
    set enable [get_pins $name/ENA]
    if {[get_property $enable slack_max] >= $gate_enable_margin} {
        continue
    }
    for {set added 0} {$added < 2 && [get_property $enable slack_max] < $routed_setup_margin} {incr added} {
        set registers [gated_registers $gate]
        lassign [gated_register_slack $registers] register_setup register_hold
        set before [expr {min([get_property $enable slack_max], $register_setup)}]
        set clock_net [[$gate findITerm CLK] getNet]
        set cell [insert_buffer -buffer_cell $slice_clock_buffer -load_pins [get_pins $name/CLK] \
            -buffer_name gate_clock -net_name gate_clock]
        set inst [$block findInst [get_full_name $cell]]
        lassign [$gate getLocation] x y
        $inst setLocation $x $y
        lassign [gated_register_slack $registers] register_setup register_hold
        set after [expr {min([get_property $enable slack_max], $register_setup)}]
        if {$after <= $before || [get_property $enable slack_min] < $routed_hold_margin} {
            puts [format "repair: %s clock buffer taken back: setup %.1f to %.1f ps, enable hold %.1f ps" \
                $name $before $after [get_property $enable slack_min]]
            set added_net [[$gate findITerm CLK] getNet]
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $clock_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $added_net
            break
        }
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    [$block findGroup [$region getName]] addInst $inst
                }
            }
        }
        puts [format "repair: %s clock later by one buffer, setup from %.1f to %.1f ps, registers' hold %.1f ps" \
            $name $before $after $register_hold]
        incr gate_buffers
    }
}
if {$gate_buffers > 0} {
    repair_hold -hold_margin $routed_hold_margin -few_cells -skip_last_gasp
}

detailed_placement
global_route -end_incremental
# the guides of this stage's nets, for the urgent-port change: the settled port registers'
# clock buffers and their nets are gone from the global route's guides
write_guides [file rootname $::env(FLOW_OUT)].guide

# wires of nets whose pins changed or moved are routed again
set rerouted [unroute_changed_nets $places]
puts "repair: $rerouted nets routed again"
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -droute_end_iter $route_iterations -output_drc $::env(FLOW_REPORTS)/repair_routed.drc -verbose 1

# Hold cells added above were sized on the global routes' estimate, and some of them drive their
# routed wires well above the limit of the first sizing (347 ps against 320 in Liberty, at
# 893 ps). Their drivers are sized up against that limit, and their nets are routed again. Hold
# cells that the repair below adds are sized on the same estimate (893 ps: hold20117 at 437.5 ps
# after one round), so the round is repeated on the new wires until none is over the limit.
set late_rounds 3
set late_round 0
set late 1
while {$late > 0 && $late_round < $late_rounds} {
    incr late_round
    extract_parasitics
    set routed_spef [file rootname $::env(FLOW_OUT)].routed.spef
    write_spef $routed_spef
    foreach corner $corners {
        read_spef -corner [string tolower $corner] $routed_spef
    }
    set places [pin_places]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set late [upsize_slew_drivers $routed_slew_limit $::env(FLOW_REPORTS)/repair_routed.late_slew]
    puts "repair: round $late_round: $late drivers sized up for slew on the routed wires"

    # A hold cell has no stronger twin, so one that still drives its wire over the limit gets a
    # buffer ahead of its loads, placed beside it.
    report_check_types -max_slew -violators -digits 1 > $::env(FLOW_REPORTS)/repair_routed.late_slew
    set in [open $::env(FLOW_REPORTS)/repair_routed.late_slew]
    set lines [split [read $in] \n]
    close $in
    set weak {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction == output"] {
            if {[matches_any [get_property [get_cells -of_objects $driver] ref_name] $hold_cells]} {
                dict set weak [get_full_name $driver] 1
            }
        }
    }
    set buffered 0
    foreach driver [dict keys $weak] {
        set net [get_nets -of_objects [get_pins $driver]]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} {
            continue
        }
        set cell [insert_buffer -buffer_cell $late_slew_buffer -load_pins $loads \
            -buffer_name late_slew_buffer -net_name late_slew_net]
        # beside the hold cell, so that the weak output sees a short wire
        set inst [$block findInst [get_full_name $cell]]
        lassign [[$block findInst [get_full_name [get_cells -of_objects [get_pins $driver]]]] getLocation] x y
        $inst setLocation $x $y
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    [$block findGroup [$region getName]] addInst $inst
                }
            }
        }
        incr buffered
    }
    puts "repair: round $late_round: $buffered buffers ahead of the loads of weak drivers"
    incr late $buffered
    if {$late == 0} {
        break
    }

    # Those changes can take a hold path under its margin again (893 ps top: u_slice1/lo_data[3]
    # into g_input[1]'s response queue at +5.2 ps here, +0.7 ps at sign-off).
    set before [llength [$block getInsts]]
    repair_hold -hold_margin $routed_hold_margin -few_cells -skip_last_gasp
    set held [expr {[llength [$block getInsts]] - $before}]
    puts "repair: round $late_round: $held hold buffers on the routed wires"

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    set rerouted [unroute_changed_nets $places]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    puts "repair: round $late_round: $rerouted nets routed again after sizing"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
        -droute_end_iter $route_iterations -output_drc $::env(FLOW_REPORTS)/repair_routed.drc -verbose 1
}

set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/repair_routed.antenna]
set violations [router_markers $::env(FLOW_REPORTS)/repair_routed_check.drc]
set faults [check_wiring]
set out [open $::env(FLOW_REPORTS)/repair_routed.summary w]
puts $out "resized $resized"
puts $out "rerouted $rerouted"
puts $out "violations $violations"
puts $out "antennas $antennas"
puts $out "wiring $faults"
close $out
if {$violations > 0 || $faults > 0 || $antennas > 0} {
    error "repair: $violations router violations, $antennas antenna violations, $faults wiring faults"
}

check_placement -verbose
check_macros
global_connect
check_supplies
write_db $::env(FLOW_OUT)

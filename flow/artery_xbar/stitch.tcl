source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# scan_out comes from a tie in the RTL: the port buffer is kept and the tie removed once unused
proc hook_output {port_name source} {
    set net [port_net $port_name]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan: $port_name is not driven by a port buffer"
    }
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source
    set tie [driver_of $old]
    if {[llength [$old getITerms]] == 1 && $tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $old
    }
}

# scan flops of one clock
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$::block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} {
            error "scan: register [get_full_name $cell] is not in the database"
        }
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}

# up and down columns, west to east
proc chain_order {flops} {
    set column_width [expr {round($::scan_column_width * [$::block getDbUnitsPerMicron])}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {$x / $column_width}]
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}
}

# four fabric chains and the apb chain
set fabric [lsort -integer -index 1 [scan_flops clk]]
set total [llength $fabric]
set count [llength $scan_clk_chains]
set chains {}
for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lindex $scan_clk_chains $chain] [chain_order [lrange $fabric $first $last]]
}
lappend chains $scan_pclk_chain [chain_order [scan_flops pclk]]

set stitched 0
set report [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
foreach {port flops} $chains {
    if {[llength $flops] == 0} {
        error "scan: chain $port has no flops"
    }
    set previous [port_net "scan_in\[$port\]"]
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    hook_output "scan_out\[$port\]" $previous
    puts $report "chain $port: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    incr stitched [llength $flops]
}
close $report

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
puts "scan: $stitched of $flops scan flops stitched"
if {$stitched != $flops} {
    error "scan: [expr {$flops - $stitched}] scan flops are in no chain"
}

write_db $::env(FLOW_OUT)

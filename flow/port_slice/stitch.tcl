source $::env(FLOW_ROOT)/flow/common/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/port_slice/settings.tcl

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] < $scan_chains} {
    error "scan: only [llength $flops] scan flops"
}

# each chain takes one column of the partition, up its west half and back down its east half,
# so that it starts and ends near the scan pins on the south edge
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set column [lrange $flops $first $last]
    set middle [expr {[llength $column] / 2}]
    set up [lsort -integer -index 2 [lrange $column 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $column $middle end]]
    lappend chains [lmap flop [concat $up $down] {lindex $flop 0}]
}

proc port_net {name} {
    set port [$::block findBTerm $name]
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

# scan_out comes from a tie in the RTL: the port buffer is kept and the tie removed
proc hook_output {port_name source} {
    set net [port_net $port_name]
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "scan: $port_name has no driver"
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
        error "scan: $port_name is driven by [[$cell getMaster] getName], not by a port buffer"
    }
    set input [$cell findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source
    set tie [driver_of $old]
    if {[llength [$old getITerms]] == 1 && $tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $old
    }
}

set report [open $::env(FLOW_REPORTS)/scan_chains.rpt w]
set chain 0
foreach flops $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    hook_output "scan_out\[$chain\]" $previous
    puts $report "chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    incr chain
}
close $report

write_db $::env(FLOW_OUT)

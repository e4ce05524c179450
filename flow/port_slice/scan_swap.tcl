source $::env(FLOW_ROOT)/flow/common/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/port_slice/settings.tcl

# every plain flop becomes its scan twin, which has only QN, so the chains invert
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[matches_any $name $scan_skip]} {
        lappend skipped $name
        continue
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan: $swapped flops swapped, [llength $skipped] left out by name, $left plain flops remain"
if {$left != [llength $skipped]} {
    error "scan: flops without a scan twin remain"
}

# Clock gates that synthesis inferred come with their test enable tied low, which would stop the
# clock of their registers during shift. Each joins scan_en, as the gates of the RTL do.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
    }
    if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
        error "scan: [$inst getName]/SE is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], neither scan_en nor a tie"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
}
puts "scan: $opened inferred clock gates opened by scan_en"

global_connect
write_db $::env(FLOW_OUT)

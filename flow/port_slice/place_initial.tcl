source $::env(FLOW_ROOT)/flow/common/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/port_slice/settings.tcl

# one tie cell per load, so that no tie net spans the partition
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^TIE(HI|LO)x1_} $master -> level]} {
        repair_tie_fanout -separation 1.0 $master/[string index $level 0]
    }
}

# a first placement gives the flops the places by which the chains are stitched
set_routing_layers -signal $routing_layers
global_placement -density $place_density

write_db $::env(FLOW_OUT)

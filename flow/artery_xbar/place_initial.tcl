source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/procs.tcl

# one tie cell per load
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^TIE(HI|LO)x1_} $master -> level]} {
        repair_tie_fanout -separation 1.0 $master/[string index $level 0]
    }
}
puts "place: [join_groups] more cells in the west and centre groups"

# first placement for the scan stitch
set_routing_layers -signal $routing_layers
global_placement -density $place_density

write_db $::env(FLOW_OUT)

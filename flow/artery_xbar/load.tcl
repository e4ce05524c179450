set platform $::env(PLATFORM_DIR)
set design $::env(FLOW_DESIGN)
set_thread_count $::env(FLOW_THREADS)

# technology, cells and the slice
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    set tag [dict get {RVT R LVT L SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(FLOW_BLOCK_LEF)

# timing views: the slow corner up to placement, the fast one too from the clock tree on.
# the kit has two releases of some fast views, and the oldest matches the other corners
set corners SS
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
    set corners $::env(FLOW_CORNERS)
}
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
}
foreach corner $corners {
    if {[llength $corners] > 1} {
        set corner_option [list -corner [string tolower $corner]]
    }
    foreach vt $::env(FLOW_VTS) {
        foreach group {INVBUF SIMPLE AO OA} {
            set views_found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
            read_liberty {*}$corner_option [lindex $views_found 0]
        }
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty {*}$corner_option $::env(FLOW_BLOCK_VIEWS)/port_slice_[string tolower $corner].lib
}

# no fractional drives, as in synthesis: they are slow on long wires
set_dont_use {*x1p*_ASAP7_* *xp*_ASAP7_*}

# the previous stage, or the netlist
set stage_in $::env(FLOW_IN)
if {[file extension $stage_in] eq ".v"} {
    read_verilog $stage_in
    link_design $design
} else {
    read_db $stage_in
}

# behind a clock tree the port delays count from the mean clock arrival at the registers
set clock_tree_built [expr {[info exists ::env(FLOW_TREE_BUILT)] && $::env(FLOW_TREE_BUILT)}]
read_sdc $::env(FLOW_SDC)
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}

set block [ord::get_db_block]

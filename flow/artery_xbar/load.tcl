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

# slow corner timing views
foreach vt $::env(FLOW_VTS) {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(FLOW_BLOCK_LIB)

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

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}

set block [ord::get_db_block]

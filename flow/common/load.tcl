# libraries and design for one stage of the layout flow

set platform $::env(PLATFORM_DIR)
set views $::env(FLOW_VIEWS)
set design $::env(FLOW_DESIGN)
set_thread_count $::env(FLOW_THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    set tag [dict get {RVT R LVT L SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}

# slow corner timing views
foreach vt $::env(FLOW_VTS) {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty $views/$macro.lib
}

# repair uses the cells that synthesis may use, and scan flops come only from the scan stage
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICG* *x1p*_ASAP7_* *xp*_ASAP7_*}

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

# flows that were given tool settings pick them up here
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}

set block [ord::get_db_block]

set platform $::env(PLATFORM_DIR)
set views $::env(FLOW_VIEWS)
set design $::env(FLOW_DESIGN)
set corner $::env(FLOW_CORNER)
set_thread_count $::env(FLOW_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}

# one corner in this session, so that no arc takes another corner's delays.
# the kit has two releases of some fast views: the oldest matches the other corners
foreach vt $::env(FLOW_VTS) {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty $views/$macro.lib
}

read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# a driving cell on the clock port would be counted into every arc of the model
set source [open $::env(FLOW_SDC)]
set lines [split [read $source] \n]
close $source
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "abstract: continued set_driving_cell line in $::env(FLOW_SDC)"
        }
        incr dropped
        continue
    }
    lappend kept $line
}
set model_sdc [file rootname $::env(FLOW_OUT)].sdc
set target [open $model_sdc w]
puts $target [join $kept \n]
close $target
puts "abstract: $dropped set_driving_cell lines left out of $model_sdc"

read_sdc $model_sdc
source $platform/setRC.tcl

# a routed partition is extracted and timed behind its clock tree, a placed one by estimate
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set_propagated_clock [all_clocks]
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $::env(FLOW_OUT)

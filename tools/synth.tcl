# words: TOP OUTPUT_DIR SDC BLACKBOXES VIEWS_DIR INCLUDE_DIR RTL_FILES...

lassign $argv top output_dir sdc blackboxes views_dir include_dir
set rtl_files [lrange $argv 6 end]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $output_dir
set_thread_count $env(SYNTH_THREADS)

# libraries: slow corner, rvt first, macros last
set vts $env(SYNTH_VTS)
foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty $views_dir/$macro.lib
}

# DFFHQx4 has no scan twin, scan flops come from the layout, and no latches or fractional drives
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7_* *xp*_ASAP7_*}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set box_options {}
foreach box $blackboxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top -include $include_dir {*}$box_options {*}$rtl_files
link_design $top

# the clock gate wrapper's cell, which would be dropped where its enable is always on
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc

# Enables that the RTL leaves as muxes become clock gates when a gate cell is named. The equivalence
# check then needs the hints of this run, which name the gated registers.
set clock_gate ""
if {[info exists env(SYNTH_CLOCK_GATE)]} {
    set clock_gate $env(SYNTH_CLOCK_GATE)
}
if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate
}

synthesize -effort high -stages $output_dir/stages
if {$clock_gate ne ""} {
    write_hints $output_dir/hints
}
report_results > $output_dir/results.rpt
report_cell_usage > $output_dir/cells.rpt
report_design_area > $output_dir/area.rpt
report_checks -path_count 20 > $output_dir/paths.rpt
write_netlist $output_dir/$top.v

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# shift mode: scan flops take SI and clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# shift mode: reset synchronizers bypassed, so the tester drives the resets
set_case_analysis 1 [get_ports test_mode]
# shift mode: the tester holds both resets released while the chains shift, since an asserted
# reset would clear the flops being loaded
set_case_analysis 1 [get_ports {rst_n presetn}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files sit inside the slices, so a layout of the top against the slice abstract
# has none of them, and an empty list would derate every cell. Flat timing has all sixteen.
set register_files [get_lib_cells -quiet {fakeregfile_128x64/* fakeregfile_32x46/*}]
if {[llength $register_files] > 0} {
    set_timing_derate -early 0.90 -cell_delay $register_files
    set_timing_derate -late 1.10 -cell_delay $register_files
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set register_bus [at_mean_arrival pclk]

# axi ports of the eight slices
set axi_in [get_ports -filter "direction == input" {p*_s_axi_* p*_m_axi_*}]
set axi_out [get_ports -filter "direction == output" {p*_s_axi_* p*_m_axi_*}]
set_input_delay {*}$fabric -max 425 $axi_in
set_input_delay {*}$fabric -min 0 $axi_in
set_output_delay {*}$fabric -max 425 $axi_out
set_output_delay {*}$fabric -min 0 $axi_out

# ahb-lite port
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 380 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 380 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# apb port
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$register_bus -max 5000 $apb_in
set_input_delay {*}$register_bus -min 0 $apb_in
set_output_delay {*}$register_bus -max 5000 $apb_out
set_output_delay {*}$register_bus -min 0 $apb_out

# scan data, chain 36 on the register bus clock
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend fabric_scan_in "scan_in\[$chain\]"
    lappend fabric_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$fabric -max 3000 [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max 3000 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]
set_input_delay {*}$register_bus -max 3000 [get_ports {scan_in[36]}]
set_input_delay {*}$register_bus -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$register_bus -max 3000 [get_ports {scan_out[36]}]
set_output_delay {*}$register_bus -min 0 [get_ports {scan_out[36]}]

# resets from the tester, retimed by nothing while the synchronizers are bypassed
set_input_delay {*}$fabric -max 3000 [get_ports rst_n]
set_input_delay {*}$fabric -min 0 [get_ports rst_n]
set_input_delay {*}$register_bus -max 3000 [get_ports presetn]
set_input_delay {*}$register_bus -min 0 [get_ports presetn]

# In shift both clocks come from the tester at 10 ns and the reset synchronizers are bypassed,
# so a path from one clock's registers or reset to the other's has one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# crossing into clk: hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the way back has one shift period as well
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# crossing into pclk: hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# functional mode: scan shift off and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset synchronizers in use, not bypassed
set_case_analysis 0 [get_ports test_mode]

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

# scan data
# The scan ports carry data only in shift, but their paths stay timed here. The tester's pins
# sit beside the die, so they get 200 ps and leave the rest to the wire into the slices.
# Chain 36 holds the pclk registers, so its ports count from the register bus clock.
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend fabric_scan_in "scan_in\[$chain\]"
    lappend fabric_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$fabric -max 200 [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max 200 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]
set_input_delay {*}$register_bus -max 200 [get_ports {scan_in[36]}]
set_input_delay {*}$register_bus -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$register_bus -max 200 [get_ports {scan_out[36]}]
set_output_delay {*}$register_bus -min 0 [get_ports {scan_out[36]}]

# Resets, timed only as far as the exceptions below let them. Their delays name the clock alone,
# without the reference register of the other ports: the bounds below ignore clock latency, and a
# reference pin would still add the tree's latency to every reset path.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n and presetn assert asynchronously and only reach the clear pins of the reset synchronizers,
# whose release is retimed in their own domain. Their wires are still bounded to one fabric period.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# removal of an asynchronous assertion is not a timed event, the synchronizers handle the release
set_false_path -hold -from [get_ports {rst_n presetn}]

# PREADY is gated with the synchronized presetn. Its fall on assertion is asynchronous, and the
# release edge cannot pass, because pready_q is still held at zero by the registered reset.
# The testbench checks after presetn in tb/artery_xbar_tb.sv fail on apb_pready high after
# presetn rises, before the first pclk edge or between the first and second pclk edges
# ("apb_pready high after presetn rose ..."), and on apb_pready high while presetn is low.
set_false_path -from [get_ports presetn] -to [get_ports apb_pready]

# The slices gate their AXI valid and ready outputs with their rst_n pin in the same way. The
# release edge cannot pass, because the registers behind the gates are held at zero by the
# slice's registered reset for a cycle after rst_n rises. The testbench check slice_reset_quiet
# fails on any of these outputs high during the reset or in that cycle.
set gated_axi [get_ports {p*_s_axi_awready p*_s_axi_wready p*_s_axi_bvalid p*_s_axi_arready p*_s_axi_rvalid
    p*_m_axi_awvalid p*_m_axi_wvalid p*_m_axi_bready p*_m_axi_arvalid p*_m_axi_rready}]
set_false_path -through [get_pins u_slice*/rst_n] -to $gated_axi

# The apb handshake holds address, data and request steady until the acknowledge has come back
# through a synchronizer, so a crossing path only has to arrive within one fabric period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# crossing into clk: hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the captured read data are held until the request falls, so the way back
# is bounded the same way.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# crossing into pclk: hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode: scan shift off and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# functional mode: test bypasses off
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeregfile_128x64/* fakeregfile_32x46/*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeregfile_128x64/* fakeregfile_32x46/*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# axi ports
set axi_in [get_ports -filter "direction == input" {s_axi_* m_axi_*}]
set axi_out [get_ports -filter "direction == output" {s_axi_* m_axi_*}]
# The top clocks each slice about 25 ps ahead of its own registers, and the slice's clock path
# is late-derated over both trees there, so AXI inputs are held 30 ps inside the budget both ways.
set_input_delay {*}$outside -max 480 $axi_in
set_input_delay {*}$outside -min -30 $axi_in
set_output_delay {*}$outside -max 450 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# link to the crossbar
set_output_delay {*}$outside -max 600 [get_ports {lo_valid lo_phase* lo_data*}]
set_output_delay {*}$outside -min 0 [get_ports {lo_valid lo_phase* lo_data*}]
set_input_delay {*}$outside -max 450 [get_ports lo_ready]
set_input_delay {*}$outside -min 0 [get_ports lo_ready]

# link from the crossbar
set_input_delay {*}$outside -max 350 [get_ports {li_valid li_phase* li_data*}]
set_input_delay {*}$outside -min 0 [get_ports {li_valid li_phase* li_data*}]
set_output_delay {*}$outside -max 400 [get_ports li_ready]
set_output_delay {*}$outside -min 0 [get_ports li_ready]

# configuration, reset and tie-offs from the top
set_input_delay {*}$outside -max 400 [get_ports {cfg_* rst_n port_id*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rst_n port_id*}]

# rst_n gates every AXI valid and ready output so that they fall as soon as the fabric reset
# asserts, which is asynchronous. When it rises, the registers behind the gates are still held
# at zero by the registered reset for one more cycle, so no edge of rst_n reaches these ports.
# The testbench check slice_reset_quiet fails on any of them high during the reset or in the
# first cycle after the release.
set gated_outputs [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid
    m_axi_awvalid m_axi_wvalid m_axi_arvalid m_axi_bready m_axi_rready}]
set_false_path -from [get_ports rst_n] -to $gated_outputs

# scan data
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

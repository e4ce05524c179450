# outline
set end_margin 2.16
set channel_width 4.32
set strip_height 4.32
set spine_height 41.04
set slice_grid 0.432
set slice_halo 0.27

# regions of the spine
set centre_patterns {g_input* g_output* u_config.* u_fabric_reset_sync.* core_reset_n*}
set centre_density 0.55
set west_patterns {u_bridge.* u_apb.* u_apb_reset_sync.* u_status_reset_sync.*}
set west_density 0.45

# pins
set spine_pin_layers {M4 M6}
set port_buffer BUFx2_ASAP7_75t_R
set spine_pin_ports {ahb_* apb_* pclk presetn clk rst_n scan_* test_mode}

# taps
set tap_distance 25

# power grid
set strap_width 1.6
set strap_spacing 1.0
set strap_pitch 10.8
set rail_cut_pitch 0.114
set block_cut_pitch 0.114

# scan
set scan_clk_chains {32 33 34 35}
set scan_pclk_chain 36
set scan_skip {*_sync.stage1*}
set scan_column_width 5.4

# placement
set place_density 0.6
set setup_margin 80
set routing_layers M2-M7

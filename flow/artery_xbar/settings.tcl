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
set west_patterns {u_bridge.* u_apb.* u_apb_reset_sync.* u_status_reset_sync.* u_status_sync.*}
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
# M8 over the slices at half the M9 pitch. The south slices draw VSS from one column of bumps
# (run t23: 3.06% at u_slice6 with a 10.8 um pitch), and M8 is capped at 2 um wide, so the
# straps are doubled instead of widened. The last pair ends 3.3 um short of the slice's spine
# edge, clear of the first row's rail stacks.
set slice_strap_pitch 5.4
set slice_strap_offset 2.7
set block_cut_pitch 0.114

# scan
set scan_clk_chains {32 33 34 35}
set scan_pclk_chain 36
set scan_skip {*_sync.stage1*}
set scan_column_width 5.4
# after the clock tree, a chain goes from a leaf to one clocked at most this much later (ps)
set scan_arrival_window 2
# the chains' first and last flops, which are port registers, stay where the stitch stage put them
set scan_keep_ends 1

# placement
set place_density 0.6
set setup_margin 80
# Percent of area that repair pays for 1 % of the period (empty: the repair's own price). The
# release's top closes at the repair's price; the 1.12 GHz grade's top sets it higher
# (scripts/grade_tree.py), since repair there stopped short of paths within reach on cost alone
# (RSZ-9933 in runs g1 and g2) while the core had 126% of the cells' area free. At 20 the grade's
# top met at every stage (run g3).
set area_per_period {}
# With 1, repair only sizes and buffers, and rebuilds no logic (empty: the repair's own choice).
set keep_logic {}
set routing_layers M2-M7

# clock tree: trunk wires on M5 to M7 above the spine's cell wiring, estimated at M5's resistance
set clock_layers M4-M7
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_skew 25
set clock_max_slew 45
# A trunk buffer outside the groups moves where that saves more wire than this, in um: the
# cluster diameter. At 943 ps the first trunk buffer is 10.6 um of wire off its best place.
set clock_trunk_detour 40
set slice_clock_buffer BUFx2_ASAP7_75t_L

# The slices' earliest registers are clocked this much ahead of the top's mean. Their AXI inputs
# come from ports timed at the mean with a minimum delay of 0, and must hold against the slice's
# longer, late-derated clock path.
set slice_clock_lead 25
# a slice's AXI inputs that read under this at SS after routing get its clock later (repair_routed.tcl)
set slice_input_setup_margin 10

# registers at the AHB-Lite ports are clocked within this much of the mean, against the
# specification's 5% of the period
set port_register_ports {ahb_*}
set port_register_lead 20
# The buffer nearest the registers drives a whole leaf's port registers (32 in u_bridge.wdata).
# A BUFx2 there slewed 81.6 ps at TT in t28, against the 60 ps that clock pins may have.
set port_register_buffer BUFx4_ASAP7_75t_L
# After routing, the port registers' clock may come at most this share of the period after the
# mean, less the margin in ps, or the nearest of those buffers is taken out (repair_routed.tcl)
set port_register_share 0.05
set port_register_margin 10

# scan_en must reach the scan flops through a buffer tree: more loads on one net than this mean
# the tree is missing
set scan_enable_fanout 100

# hold repair at both corners, with the same reserve as the slice
set hold_margin 10
# cells that hold repair may use besides whole-drive buffers (common procs.tcl, repair_hold)
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# global routing
set routing_adjustment 0.25
# Nets spanning more than this go on M6 and M7. Routed low, net13259 (210 um across, behind a
# BUFx12) slewed 351 ps at sign-off in t24 and t25, and repeaters cut into every long net at
# placement (t27) sped up the link inputs into 7,441 hold buffers.
set long_net_span 100
set long_net_layers M6-M7
set congestion_iterations 60
set route_setup_margin 10

# allocator reserve for the urgent-port change: from the clock tree on, repair sees it as setup
# uncertainty on the allocator's registers, the constraints' 28 ps and the 80 ps reserve
set allocator_patterns {g_output*u_request_arbiter* g_output*u_response_arbiter* g_output*u_credits*}
set allocator_uncertainty 108
set route_iterations 64

# repair after routing: drivers sized up below Liberty's 320 ps, and hold kept with a reserve for
# the difference between this extraction and sign-off's (-4.4 ps at FF on scan inputs in run t20).
# Sign-off's extraction gives each cut its resistance and this one none, so a long net that
# changes layers often reads slower there: 351 ps on load_slew13666/A in t24, under 280 here.
set routed_slew_limit 240
set late_slew_buffer BUFx4_ASAP7_75t_R
set routed_hold_margin 10
set routed_setup_margin 25
# Inputs whose hold this stage repairs; the others' is left to sign-off (repair_routed.tcl). The
# 1.12 GHz grade adds the AXI4 inputs: its repair gives their port buffers SLVT for setup, and
# the flow then read p3_m_axi_wready into u_slice3 at -14.7 ps at FF (run g3), where sign-off
# read +6.7 ps. Repaired here, they keep that difference in hand.
set routed_hold_inputs {scan_in\[* ahb_*}
# outputs whose hold the flow repairs; the others' is left to sign-off (procs.tcl)
set routed_hold_outputs {}

# fill: decaps where they fit, plain fillers in the rest, each in the threshold voltage of its
# neighbours because the implant layers must run on unbroken
set fill_cells {}
foreach tag {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}

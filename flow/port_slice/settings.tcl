# outline
set utilization 0.56
set die_width 74.736
set die_height 149.58
set core_margin 1.08

# macros: the manager-side table serves s_axi, whose pins are on the west half
set west_macros {u_inbound.* u_manager_ott.*}
set macro_halo 2.16
set buffer_offset 8.64
set ott_clearance 12.96
set pin_keepout_width 3.24
set pin_strip_width 0.1
set pin_depth 0.024

# pins
set pin_layers {M3 M5}
set pin_corner_keepout 2.16

# taps
set tap_distance 25

# power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.16
set strap_offset 1.08

# scan
set scan_chains 4
set scan_skip {}
# after the clock tree, a chain goes from a leaf to one clocked at most this much later (ps)
set scan_arrival_window 0.5
# the chains' first and last flops stay where the stitch stage put them (1), or take their place
# in the tree's order (0)
set scan_keep_ends 0

# placement: the ceiling leaves room for the clock tree and hold repair
set output_buffer BUFx4_ASAP7_75t_R
set place_density 0.72
set utilization_ceiling 0.70
set setup_margin 25
set routing_layers M2-M5

# clock tree: wires on M4 and M5, whose resistance the estimate takes for every clock net
set clock_layers M4-M5
set clock_wire_layer M5
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_skew 25
set clock_max_slew 45

# hold repair at both corners keeps this much in hand for the flat timing at the top
set hold_margin 10

# global routing: a route that ends with overflow stops the flow
set routing_adjustment 0.25
set congestion_iterations 60
set route_setup_margin 10

# detailed routing
set route_iterations 64

# fill: decaps where they fit, plain fillers in the rest, each in the threshold voltage of its
# neighbours because the implant layers must run on unbroken
set fill_cells {}
foreach tag {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}

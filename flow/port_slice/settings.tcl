# outline
set utilization 0.56
set die_width 76.896
set die_height 153.9
set core_margin 1.08

# macros: the manager-side table serves s_axi, whose pins are on the west half
set west_macros {u_inbound.* u_manager_ott.*}
set macro_halo 2.16
set buffer_offset 8.64
set ott_clearance 12.96
set pin_keepout_width 3.24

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

# placement: the ceiling leaves room for the clock tree and hold repair
set place_density 0.72
set utilization_ceiling 0.70
set setup_margin 25
set routing_layers M2-M5

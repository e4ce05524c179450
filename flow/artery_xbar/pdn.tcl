source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails and M9 straps. the stacks to the rails are two cuts wide at most, to leave the signal
# layers free, and the default cut pitch would break the V6 and V8 spacing rules
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $rail_cut_pitch -max_columns 2

# M8 straps over the slices. A stack down to the slice's M5 pins takes the strap's full height on
# M6 unless its rows are limited, and M6 allows 0.64 um at most across its direction (M6.W.2).
define_pdn_grid -name slices -voltage_domains Core -macro -cells port_slice
add_pdn_stripe -grid slices -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch $slice_strap_pitch -offset $slice_strap_offset
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch $block_cut_pitch -max_rows 4
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch $block_cut_pitch

pdngen

check_supplies
write_db $::env(FLOW_OUT)

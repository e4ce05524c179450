source $::env(FLOW_ROOT)/flow/common/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/port_slice/settings.tcl

check_constraints

# timing-driven placement of the stitched netlist
set_routing_layers -signal $routing_layers
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Port buffers, then trees for scan enable and the other wide nets. The outputs drive the top's
# long wires to the spine centre and the die edge, so they get a stronger buffer than the inputs.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer
repair_slew_and_load

# setup repair on placement parasitics, then legal sites
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_macros
check_supplies

report_stage place
write_summary $::env(FLOW_REPORTS)/place.summary
write_db $::env(FLOW_OUT)
write_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_NETLIST)

# static drop estimate for the log, with every input toggling at 0.2 a cycle
set_power_activity -input -activity 0.2
report_power
analyze_power_grid -net VDD
analyze_power_grid -net VSS

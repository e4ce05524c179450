source $::env(FLOW_ROOT)/flow/common/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl
source $::env(FLOW_ROOT)/flow/port_slice/settings.tcl

check_constraints

# timing-driven placement of the stitched netlist
set_routing_layers -signal $routing_layers
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# port buffers, then trees for scan enable and the other wide nets
buffer_ports -inputs -outputs
repair_design -case_ports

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

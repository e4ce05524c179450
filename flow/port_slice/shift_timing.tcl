source $::env(FLOW_ROOT)/flow/common/load.tcl
source $::env(FLOW_ROOT)/flow/common/procs.tcl

# the placed partition in shift mode: constraints complete, and the timing for the record
check_constraints check_setup_shift
report_stage shift

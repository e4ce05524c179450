# Hold slack at FF of every endpoint as the layout flow reads it on a stage database, for a
# comparison with sign-off's (scripts/hold_correlation.py). CORR_LEVEL is port_slice or
# artery_xbar, CORR_VIEW the parasitics that the stage's repair read: global_route (the
# partition's last hold repair) or extracted (the top's repair after routing).

if {$::env(CORR_LEVEL) eq "artery_xbar"} {
    source $::env(FLOW_ROOT)/flow/artery_xbar/load.tcl
    source $::env(FLOW_ROOT)/flow/common/procs.tcl
    source $::env(FLOW_ROOT)/flow/artery_xbar/settings.tcl
} else {
    source $::env(FLOW_ROOT)/flow/common/load.tcl
    source $::env(FLOW_ROOT)/flow/common/procs.tcl
    source $::env(FLOW_ROOT)/flow/port_slice/settings.tcl
}

switch $::env(CORR_VIEW) {
    global_route {
        set_routing_layers -signal $routing_layers -clock $clock_layers
        set_wire_rc -clock -layer $clock_wire_layer
        read_guides [file rootname $::env(FLOW_IN)].guide
        estimate_parasitics -global_routing
    }
    extracted {
        set_extraction_rules_file $platform/rcx_patterns.rules
        extract_parasitics
        set spef $::env(CORR_OUT).spef
        write_spef $spef
        foreach corner $corners {
            read_spef -corner [string tolower $corner] $spef
        }
    }
    default {
        error "hold correlation: no view $::env(CORR_VIEW)"
    }
}

report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2 \
    -corner ff > $::env(CORR_OUT)

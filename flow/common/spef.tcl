source $::env(FLOW_LOAD)

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $::env(FLOW_OUT)

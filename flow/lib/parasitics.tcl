source flow/lib/platform.tcl

# the flow writes no SPEF yet, so the routed block is extracted here as the final stage does it
read_db $::env(MEASURE_DB)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(MEASURE_SPEF)

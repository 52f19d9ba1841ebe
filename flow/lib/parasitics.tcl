source flow/lib/platform.tcl

# a routed database without the flow's own SPEF is extracted here as the final stage does it
read_db $::env(MEASURE_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(MEASURE_SPEF)

# Parasitics of a routed database with the kit's extraction rules, for the ECO's timing comparison

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)

read_db $::env(ECO_TIMING_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_TIMING_SPEF)

# Metal-only ECO: final database and views for sign-off, with nothing placed or filled anew

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $flow_dir/eco_route.odb
check_placement

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
file copy -force $::env(ECO_BASE_SDC) $flow_dir/6_final.sdc

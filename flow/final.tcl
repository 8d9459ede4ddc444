# Final database: fill, supplies, and the views for sign-off

source [file join [file dirname [info script]] settings_route.tcl]
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $flow_dir/$::env(FINAL_SOURCE).odb

filler_placement $fill_cells
global_connect
check_placement

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
file copy -force $flow_dir/$::env(FINAL_SOURCE).sdc $flow_dir/6_final.sdc

# Final database: fill, supplies, and the views for sign-off

source [file join [file dirname [info script]] settings_route.tcl]
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $flow_dir/$::env(FINAL_SOURCE).odb

# Each Vt flavour has its own implant layer, so every flavour needs its own fill cells.
set fillers {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
file copy -force $flow_dir/$::env(FINAL_SOURCE).sdc $flow_dir/6_final.sdc

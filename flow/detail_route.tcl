# Detailed routing

source [file join [file dirname [info script]] settings_route.tcl]
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $flow_dir/5_1_grt.odb
if {![grt::have_routes]} {
  error "no global routes in 5_1_grt.odb"
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $flow_dir/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

write_db $flow_dir/5_2_route.odb
file copy -force $flow_dir/5_1_grt.sdc $flow_dir/5_2_route.sdc

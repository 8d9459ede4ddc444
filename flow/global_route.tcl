# Global routing with repair on its parasitics

source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $flow_dir/5_cts.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set_propagated_clock [all_clocks]

# First routing
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $flow_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on routed estimates
# Each repair is followed by legal placement and an incremental route of the nets it moved.
# Buffers on nets that cross an SRAM can land inside it, up to 42 um from a legal row.
global_route -start_incremental
repair_design
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_timing.rpt

global_connect
check_placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $flow_dir/5_1_route.guide
write_db $flow_dir/5_1_grt.odb
file copy -force $flow_dir/5_cts.sdc $flow_dir/5_1_grt.sdc

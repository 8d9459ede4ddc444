# ECO on the routed database: repair on extracted parasitics, then an incremental route

source [file join [file dirname [info script]] settings_eco.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $flow_dir/5_2_route.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed wires
# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_before.spef
read_spef -corner slow $flow_dir/5_3_eco_before.spef
read_spef -corner fast $flow_dir/5_3_eco_before.spef
report_worst_slack -max
report_worst_slack -min

# Repair
# Cells that stay are locked, so only new and resized cells move in legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin_percent
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin_ps
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [llength $changed] new or resized cells"

# Rerouting
# An incremental detailed route of the touched nets alone left the router with millions of
# markers against the wires that stayed, so every signal wire is removed and the whole block
# is routed again on its global routes, which the repair has updated.
global_route -end_incremental
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect

detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $flow_dir/reports/5_3_eco_drc.rpt \
  -verbose 1

write_db $flow_dir/5_3_eco.odb
file copy -force $flow_dir/5_2_route.sdc $flow_dir/5_3_eco.sdc

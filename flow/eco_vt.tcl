# Vt swaps on the routed database, first step: choose them on extracted parasitics

source [file join [file dirname [info script]] settings_vt.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $flow_dir/5_3_eco.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [get_lib_cells $repair_dont_use]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_4_vt.spef
read_spef -corner slow $flow_dir/5_4_vt.spef
read_spef -corner fast $flow_dir/5_4_vt.spef
report_worst_slack -max
report_worst_slack -min

# Setup by path group before the swaps
report_checks -path_delay max -group_path_count 1 > $flow_dir/reports/5_4_vt_groups_before.txt

# Swaps
# Only Vt swaps are allowed, which keep every cell's layout. The repair needs the router's
# incremental mode, which drops the wires of the nets it touches, so this session only
# writes the list of swaps, and a second session applies them to the routed database.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_vt_margin_ps -sequence vt_swap -match_cell_footprint
# Slew
# Each driver of a pin over the stage's slew limit, below the libraries' own, takes the SLVT
# cell of the same layout, which drives harder. The pins are read from the checker's list of
# violators.
set_max_transition $eco_vt_slew_limit_ps [current_design]
report_check_types -max_slew -violators > $flow_dir/5_4_vt_slew.txt
set handle [open $flow_dir/5_4_vt_slew.txt]
set slew_report [read $handle]
close $handle
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set faster [regsub {_(L|R)$} $master _SL]
    if {$faster ne $master && [[ord::get_db] findMaster $faster] ne "NULL"} {
      $inst swapMaster [[ord::get_db] findMaster $faster]
      puts "slew: [$inst getName] $master to $faster"
    }
  }
}

set swaps [open $flow_dir/5_4_vt_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $before [$inst getName]]} {
    puts $swaps "[$inst getName] $master"
  }
}
close $swaps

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

# Clock sinks far out on their leaf
# The tree stage judges the leaves' slew on its M5 estimate. The tree builder can cluster a
# few registers far from their leaf's buffer, and the router takes such a leaf partly on M2 to
# M4, so that the routed slew there can pass the sign-off's limit at TT (run r21: 78.7 ps at SS
# and 67.6 ps at TT at two registers 75 um from their leaf buffer). Each register whose routed
# slew at SS is over the bar moves to the nearest leaf that drives only registers, has room,
# whose buffer lies within reach, and whose registers arrive within the tolerance of its own.
proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_slew_ps {iterm} {
  set pin [pin_of $iterm]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc pin_arrival_ps {iterm} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[pin_of $iterm] vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no arrival at [get_full_name [pin_of $iterm]]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc register_clock_iterm {inst} {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    return ""
  }
  return [$inst findITerm CLK]
}

# Leaves: clock nets driven by a buffer whose loads are all register clock pins
proc clock_leaves {} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[register_clock_iterm [$iterm getInst]] eq $iterm} {
        lappend registers $iterm
      } else {
        incr other
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $other == 0 && [llength $registers]} {
      lappend leaves [list $net $driver $registers]
    }
  }
  return $leaves
}

proc move_far_clock_sinks {} {
  global eco_clock_sink_slew_ps clock_sink_reach clock_sink_tolerance_ps max_fanout block
  sta::worst_slack_cmd max
  set dbu [$block getDbUnitsPerMicron]
  set leaves [clock_leaves]
  set means {}
  set counts {}
  foreach leaf $leaves {
    lassign $leaf net driver registers
    set total 0.0
    foreach iterm $registers {
      set total [expr {$total + [pin_arrival_ps $iterm]}]
    }
    dict set means [$net getName] [expr {$total / [llength $registers]}]
    dict set counts [$net getName] [llength $registers]
  }
  set plans {}
  foreach leaf $leaves {
    lassign $leaf net driver registers
    foreach iterm $registers {
      set slew [pin_slew_ps $iterm]
      if {$slew <= $eco_clock_sink_slew_ps} {
        continue
      }
      set arrival [pin_arrival_ps $iterm]
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best ""
      set best_distance [expr {$clock_sink_reach * $dbu}]
      foreach other $leaves {
        lassign $other other_net other_driver
        if {$other_net eq $net || [dict get $counts [$other_net getName]] >= $max_fanout} {
          continue
        }
        if {abs([dict get $means [$other_net getName]] - $arrival) > $clock_sink_tolerance_ps} {
          continue
        }
        set other_box [$other_driver getBBox]
        set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $other_net
        }
      }
      set name [get_full_name [pin_of $iterm]]
      if {$best eq ""} {
        puts [format "clock sink %s: %.1f ps at SS, no leaf in reach" $name $slew]
        continue
      }
      lappend plans [list $iterm $best]
      dict incr counts [$best getName]
      puts [format "clock sink %s: %.1f ps at SS, arrival %.1f ps, moves from %s to %s (%.1f um, mean %.1f ps)" \
        $name $slew $arrival [$net getName] [$best getName] [expr {double($best_distance) / $dbu}] [dict get $means [$best getName]]]
    }
  }
  foreach plan $plans {
    lassign $plan iterm net
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock sinks moved: [llength $plans]"
}

# Repair
# Cells that stay are locked, so only new and resized cells move in legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
move_far_clock_sinks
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

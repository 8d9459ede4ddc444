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

# SRAM clock leads on the routed wires
# The tree stage balances on its estimate, which reads long clock nets faster than the routed
# extraction: on the route of run r23, three SRAMs led their feeding registers by 43 to 50 ps
# at SS. An SRAM that leads by more than the lead window at SS, less an allowance for the
# reroute, gets delay buffers between its gate and its clock pin until it is inside. They go on a new
# net beside the gate, for which the extraction has no wire: on the gate's long routed input
# net the repair would time the new load without that wire (hold -8.79 ps at FF after the
# reroute, run r23). Clock drivers are not sized here, since the repair's timing of a sized
# driver's routed net missed how much earlier its gates became (11.6 ps against 28 ps, r23).
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Delay buffers in front of a pin, placed on a cell beside it
proc insert_delay_buffers {pin count beside} {
  global block clock_delay_buffer eco_delay_serial
  lassign [clock_inst_center $beside] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] eco_clock_trim_$eco_delay_serial]
    set output [odb::dbNet_create $block eco_clock_trim_net_$eco_delay_serial]
    $output setSigType CLOCK
    incr eco_delay_serial
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $output
    $pin disconnect
    $pin connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc clock_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set eco_delay_serial 0

# A pin's latency is midway between its early and late arrival, in ps, by corner.
proc clk_latencies {} {
  set table {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set table [get_full_name $pin] [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
  return $table
}

proc pin_latency_ps {pin_name corner} {
  set latency [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $latency clk $corner]} {
    error "no clk latency at $pin_name"
  }
  return [expr {[dict get $latency clk $corner] * 1e12}]
}

# Leads of every SRAM on its feeding registers at SS and FF, by SRAM: {gate lead lead_fast}
proc sram_leads {} {
  global block
  sta::worst_slack_cmd max
  set table [clk_latencies]
  set leads {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set gate [clock_net_driver [[$macro findITerm clk] getNet]]
    set feeders {}
    foreach start [get_fanin -to [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] -startpoints_only -flat] {
      set clock_pin [regsub {/[^/]+$} [get_full_name $start] /CLK]
      if {[dict exists $table $clock_pin]} {
        dict set feeders $clock_pin 1
      }
    }
    if {$gate eq "" || [dict size $feeders] == 0} {
      error "no gate or no feeding registers found for [$macro getName]"
    }
    set slow 0.0
    set fast 0.0
    foreach pin [dict keys $feeders] {
      lassign [dict get $table $pin] pin_slow pin_fast
      set slow [expr {$slow + $pin_slow}]
      set fast [expr {$fast + $pin_fast}]
    }
    set count [dict size $feeders]
    dict set leads $macro [list $gate [expr {$slow / $count - [pin_latency_ps [$macro getName]/clk slow]}] \
      [expr {$fast / $count - [pin_latency_ps [$macro getName]/clk fast]}]]
  }
  return $leads
}

# One delay buffer a round goes in front of each SRAM still over the window, and the leads are
# read again, since a buffer's share differs: the first one relieves the gate of the SRAM's
# clock pin and its wire, and took only 3 to 4 ps at SS in run r23, and a further one about a
# buffer's delay. A buffer goes in only while the FF lead keeps the window's FF minimum after
# half a step. The new nets lie beside the gate and the SRAM's clock pin, so that their
# missing wires change little in the reading.
proc trim_sram_leads {} {
  global sram_clock_lead_max_ps sram_clock_lead_min_fast_ps clock_delay_step_ps sram_trim_rounds sram_reroute_allowance_ps
  set trim_above [expr {$sram_clock_lead_max_ps - $sram_reroute_allowance_ps}]
  for {set round 1} {$round <= $sram_trim_rounds + 1} {incr round} {
    set trimmed 0
    dict for {macro entry} [sram_leads] {
      lassign $entry gate lead lead_fast
      puts [format "round %d: %s %.1f ps ahead of its feeding registers at SS, %.1f ps at FF" $round [$macro getName] $lead $lead_fast]
      if {$lead <= $trim_above || $round > $sram_trim_rounds} {
        continue
      }
      if {$lead_fast - $clock_delay_step_ps / 2.0 < $sram_clock_lead_min_fast_ps} {
        puts [format "round %d: %s kept, since a delay buffer would leave it under %s ps ahead at FF" $round [$macro getName] $sram_clock_lead_min_fast_ps]
        continue
      }
      insert_delay_buffers [$macro findITerm clk] 1 $gate
      puts [format "round %d: %s: a delay buffer between its gate %s and its clock pin" $round [$macro getName] [$gate getName]]
      incr trimmed
    }
    if {$trimmed == 0} {
      break
    }
  }
}

trim_sram_leads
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

# Clock trees: clk and ring_clk, SRAM clock gates hung early on the register tree, repair

source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/4_scan.odb
read_sdc $flow_dir/4_scan.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
# The platform's clock wire is 51 mohm/um, a lower-layer figure. The tree is routed on M4 to
# M7, so it is estimated with M5, at 19 mohm/um.
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock gates
# Each SRAM has its own gate, which the tree builder balances like any register. It is then
# pulled up the tree until the SRAM is clocked ahead of the registers that feed it.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      lappend sram_gates $gate
      set sram_of([$gate getName]) $inst
    }
  }
}
puts "SRAM clock gates: [llength $sram_gates]"

# Gates beside their SRAMs
# Placement leaves a gate near its enable logic, up to 150 um from its SRAM, and the tree
# builder buffers no net with one sink. Each gate is sized up and moved just outside the
# halo, level with the SRAM's clock pin, before the tree is built.
foreach gate $sram_gates {
  set macro $sram_of([$gate getName])
  set pin_box [[$macro findITerm clk] getBBox]
  set macro_box [$macro getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + $offset}]
  } else {
    set x [expr {[$macro_box xMin] - $offset - [[$gate getMaster] getWidth]}]
  }
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# Tree
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none \
  -repair_clock_nets

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals are read only after a timing update, which a slack query forces.
proc arrival_ps {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no arrival at $pin_name"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Mean latency of the clk registers at the slow corner
# The SDC's helper gives each register's latency midway between early and late.
set total 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set total [expr {$total + [dict get $corners slow] * 1e12}]
  incr count
}
set mean_latency [expr {$total / $count}]
puts [format "clk registers: %d, mean latency %.1f ps" $count $mean_latency]

# Pull-up
# A gate's clock pin moves up the tree, from its buffer's output to that buffer's input, by
# as many buffers as the SRAM is late. Buffers left without loads are removed.
set target [expr {$mean_latency - $sram_clock_advance_ps}]
foreach gate $sram_gates {
  set macro $sram_of([$gate getName])
  set clock_iterm [$gate findITerm CLK]
  set late [expr {[arrival_ps [$macro getName]/clk] - $target}]
  set net [$clock_iterm getNet]
  set chain {}
  while {$late > 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set late [expr {$late - [arrival_ps [$driver getName]/Y] + [arrival_ps [$driver getName]/A]}]
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    puts "[$gate getName] stays"
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect $net
  foreach driver $chain {
    set output [[$driver findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
  }
  puts [format "%s pulled up %d buffers" [$gate getName] [llength $chain]]
}

# Tree nets after the hookup
estimate_parasitics -placement
foreach gate $sram_gates {
  set macro $sram_of([$gate getName])
  puts [format "%s clock pin at %.1f ps, %.1f ps ahead of the mean" [$macro getName] \
    [arrival_ps [$macro getName]/clk] [expr {$mean_latency - [arrival_ps [$macro getName]/clk]}]]
}
report_clock_skew
report_clock_latency

# Legal positions for the tree buffers
detailed_placement
global_connect

# Port budgets follow the tree, so the SDC is read again now that it exists.
read_sdc $flow_dir/4_scan.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
set cells_after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin_ps
set cells_after_hold [llength [$block getInsts]]
puts "Repair: [expr {$cells_after_setup - $cells_before}] cells for setup, [expr {$cells_after_hold - $cells_after_setup}] for hold"

detailed_placement
optimize_mirroring
global_connect
check_placement

write_db $flow_dir/5_cts.odb
file copy -force $flow_dir/4_scan.sdc $flow_dir/5_cts.sdc

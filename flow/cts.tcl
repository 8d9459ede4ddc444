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

# Group latencies on clk
# The tree builder pads its branches by its own delay model, which left the means of the
# gates' register groups up to 80 ps apart. Each gate's registers, and the ungated registers,
# are brought to the mean register latency: a late group's root pin moves up the buffers above
# it, and an early one gets delay buffers in front of it.
proc clock_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Clock pins of the flops below a net, through buffers only
proc flop_clock_pins {net} {
  set pins {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend pins [$inst getName]/CLK
    } elseif {[is_buffer $inst]} {
      lappend pins {*}[flop_clock_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

proc flop_clock_iterms {net} {
  set iterms {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend iterms $iterm
    } elseif {[is_buffer $inst]} {
      lappend iterms {*}[flop_clock_iterms [[$inst findITerm Y] getNet]]
    }
  }
  return $iterms
}

# A buffer that reaches no gate, so only ungated flops and dummy loads
proc only_flops {inst} {
  foreach iterm [clock_loads [[$inst findITerm Y] getNet]] {
    set load [$iterm getInst]
    if {[string match ICG* [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
      return 0
    }
    if {[is_buffer $load] && ![only_flops $load]} {
      return 0
    }
  }
  return 1
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival_ps $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Small gated groups
# The tree builder gives even a gate with a dozen registers a root buffer and two leaf
# buffers, and the gain-table entries (64 gates of 12 registers) came out up to 130 ps later
# than the other groups. A gate with at most sixteen registers drives them directly, sized up.
set small_group_max 16
set collapsed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch $sram_gates $inst] >= 0} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set flop_iterms [flop_clock_iterms $gated]
  if {[llength $flop_iterms] == 0 || [llength $flop_iterms] > $small_group_max} {
    continue
  }
  set buffers {}
  set frontier [list $gated]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [clock_loads $net] {
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend buffers $load
        lappend frontier [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $buffers] == 0} {
    continue
  }
  foreach flop_iterm $flop_iterms {
    $flop_iterm disconnect
    $flop_iterm connect $gated
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  incr collapsed
}
puts "small gated groups driven directly: $collapsed"
estimate_parasitics -placement

# Roots
# Each gate's root is its clock pin. The ungated registers' root is the first fanout point of
# their own tree, below the chain of single-load buffers that the tree builder puts above it.
set clock_net [[$block findBTerm clk] getNet]
set roots {}
set frontier [list $clock_net]
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [lsearch $sram_gates $inst] < 0} {
      lappend roots [list $iterm [flop_clock_pins [[$inst findITerm GCLK] getNet]]]
    } elseif {[is_buffer $inst] && [only_flops $inst]} {
      set root $iterm
      while {[llength [clock_loads [[[$root getInst] findITerm Y] getNet]]] == 1} {
        set next [lindex [clock_loads [[[$root getInst] findITerm Y] getNet]] 0]
        if {![is_buffer [$next getInst]]} {
          break
        }
        set root $next
      }
      set pins [flop_clock_pins [[[$root getInst] findITerm Y] getNet]]
      if {[llength $pins]} {
        lappend roots [list $root $pins]
      }
    } elseif {[is_buffer $inst]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}

set all_pins {}
foreach root $roots {
  lappend all_pins {*}[lindex $root 1]
}
set group_target [mean_arrival $all_pins]
puts [format "clk groups: %d, %d registers, mean %.1f ps" [llength $roots] [llength $all_pins] $group_target]

# Moves
# Each move is planned on the tree as built, so the timer runs once. A late root pin moves up
# a chain of single-load buffers while it is later than the target by more than half the step.
# Moving it up a shared buffer instead puts its wire on the net above and made it later still.
# An early root gets delay buffers while it is early by more than half a buffer's delay.
set clock_delay_buffer BUFx12f_ASAP7_75t_L
set clock_delay_step_ps 18
set plans {}
foreach root $roots {
  lassign $root pin pins
  set late [expr {[mean_arrival $pins] - $group_target}]
  set chain {}
  set net [$pin getNet]
  while {$late > 0 && [llength [clock_loads $net]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      break
    }
    set step [expr {[arrival_ps [$driver getName]/Y] - [arrival_ps [$driver getName]/A]}]
    if {$late < $step / 2} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
    set late [expr {$late - $step}]
  }
  set buffers 0
  while {$late < -$clock_delay_step_ps / 2} {
    incr buffers
    set late [expr {$late + $clock_delay_step_ps}]
  }
  lappend plans [list $pin $pins [mean_arrival $pins] $chain $net $buffers]
}

set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set added 0
set removed 0
foreach plan $plans {
  lassign $plan pin pins before chain net buffers
  if {[llength $chain]} {
    set output [$pin getNet]
    $pin disconnect
    $pin connect $net
    foreach driver $chain {
      set output [[$driver findITerm Y] getNet]
      if {[llength [$output getITerms]] > 1} {
        break
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
      incr removed
    }
  }
  for {set index 0} {$index < $buffers} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master clock_trim_$added]
    set output [odb::dbNet_create $block clock_trim_net_$added]
    $output setSigType CLOCK
    incr added
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $output
    $pin disconnect
    $pin connect $output
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
foreach plan $plans {
  lassign $plan pin pins before chain net buffers
  if {[llength $chain] || $buffers} {
    puts [format "%s: %d registers, up %d buffers, %d delay buffers added, from %.1f to %.1f ps" \
      [[$pin getInst] getName] [llength $pins] [llength $chain] $buffers $before [mean_arrival $pins]]
  }
}
puts "clock trim: $removed buffers removed, $added added"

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
# as many buffers as the SRAM is late, less half a buffer. The wire to the net above adds
# delay that the skipped buffers do not show, so the arrivals are read again and a gate still
# late moves on, for up to four rounds. Buffers left without loads are removed. The SRAM pin
# is read midway between early and late, as the register mean is.
proc sram_latency_ps {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latency [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $latency clk slow]} {
    error "no clk latency at $pin_name"
  }
  return [expr {[dict get $latency clk slow] * 1e12}]
}

set target [expr {$mean_latency - $sram_clock_advance_ps}]
for {set round 1} {$round <= 4} {incr round} {
  set moved 0
  foreach gate $sram_gates {
    set macro $sram_of([$gate getName])
    set clock_iterm [$gate findITerm CLK]
    set late [expr {[sram_latency_ps [$macro getName]/clk] - $target}]
    set net [$clock_iterm getNet]
    set chain {}
    while {$late > 0} {
      set driver [net_driver $net]
      if {$driver eq "" || ![is_buffer $driver]} {
        break
      }
      set step [expr {[arrival_ps [$driver getName]/Y] - [arrival_ps [$driver getName]/A]}]
      if {$late < $step / 2} {
        break
      }
      set late [expr {$late - $step}]
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] == 0} {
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
    puts [format "round %d: %s pulled up %d buffers" $round [$gate getName] [llength $chain]]
    incr moved
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}

# Tree nets after the hookup
estimate_parasitics -placement
foreach gate $sram_gates {
  set macro $sram_of([$gate getName])
  puts [format "%s clock pin at %.1f ps, %.1f ps ahead of the mean" [$macro getName] \
    [sram_latency_ps [$macro getName]/clk] [expr {$mean_latency - [sram_latency_ps [$macro getName]/clk]}]]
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

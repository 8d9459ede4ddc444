# Clock trees: clk and ring_clk, SRAM clock gates hung early on the register tree, repair

source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/4_scan.odb
read_sdc $flow_dir/4_scan.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
# The platform's clock wire is 51 ohm/um, a lower-layer figure. The tree is routed on M4 to
# M6, so it is estimated with M5, at 19 ohm/um.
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
proc arrival_ps {pin_name {update 1}} {
  if {$update} {
    sta::worst_slack_cmd max
  }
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
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival_ps $pin 0]}]
  }
  return [expr {$total / [llength $pins]}]
}

set clock_delay_buffer BUFx12f_ASAP7_75t_L
# A delay buffer's own delay at SS, driving the next one nearby
set clock_delay_step_ps 20

# A clock pin moves up to a net above, and buffers left without loads go.
proc hang_higher {pin net chain} {
  set removed 0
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
  return $removed
}

# Delay buffers in front of a pin. A pin further than the spread distance from the nearest other
# pin of its net gets its buffers spread evenly along the way from that pin: in run r23 a
# group's delay buffer beside its gate, at the end of a 100 um net from a leaf buffer, read
# 98.2 ps of slew at SS on the routed extraction, which the estimate had passed.
proc add_delay_buffers {pin count} {
  global clock_delay_buffer delay_serial clock_delay_spread
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$pin getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]
  set from_x $pin_x
  set from_y $pin_y
  set nearest ""
  foreach iterm [[$pin getNet] getITerms] {
    if {$iterm eq $pin} {
      continue
    }
    set other [$iterm getBBox]
    set x [expr {([$other xMin] + [$other xMax]) / 2}]
    set y [expr {([$other yMin] + [$other yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set from_x $x
      set from_y $y
    }
  }
  if {$nearest eq "" || $nearest <= $clock_delay_spread * $dbu} {
    set from_x $pin_x
    set from_y $pin_y
  }
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] clock_trim_$delay_serial]
    set output [odb::dbNet_create $block clock_trim_net_$delay_serial]
    $output setSigType CLOCK
    incr delay_serial
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $output
    $pin disconnect
    $pin connect $output
    set share [expr {($index + 1.0) / ($count + 1)}]
    $buffer setLocation [expr {round($from_x + $share * ($pin_x - $from_x))}] [expr {round($from_y + $share * ($pin_y - $from_y))}]
    $buffer setPlacementStatus PLACED
  }
}

set delay_serial 0

# Small gated groups
# The tree builder gives even a gate with a dozen registers a root buffer and two leaf
# buffers, and the gain-table entries (64 gates of 12 registers) came out up to 130 ps later
# than the other groups. A gate with at most sixteen registers drives them directly, sized up.
set small_group_max 16
set collapsed 0
set direct_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch $sram_gates $inst] >= 0} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set flop_iterms [flop_clock_iterms $gated]
  if {[llength $flop_iterms] == 0 || [llength $flop_iterms] > $small_group_max} {
    continue
  }
  lappend direct_gates $inst
  $inst swapMaster [[ord::get_db] findMaster $small_gate_cell]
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
  incr collapsed
}
puts "small gated groups driven directly: [llength $direct_gates], $collapsed of them collapsed"
estimate_parasitics -placement

# Mean latency of the clk registers at the slow and fast corners
# The SDC's helper gives each register's latency midway between early and late, in a table
# of {slow fast} by clock pin.
proc clock_latencies {} {
  set table {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set table [get_full_name $pin] [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
  return $table
}

proc latency_means {table} {
  set slow 0.0
  set fast 0.0
  dict for {pin corners} $table {
    set slow [expr {$slow + [lindex $corners 0]}]
    set fast [expr {$fast + [lindex $corners 1]}]
  }
  return [list [expr {$slow / [dict size $table]}] [expr {$fast / [dict size $table]}]]
}

# Registers that feed each SRAM
# An SRAM's lead is taken on the mean of the registers that launch into its inputs, since
# those set its input hold. The map SRAMs' feeding registers come about 7 ps after the register
# mean and the bin SRAMs' about 10 ps before it.
proc sram_lead {macro table} {
  global sram_feeders
  set slow 0.0
  set fast 0.0
  foreach pin [dict get $sram_feeders [$macro getName]] {
    lassign [dict get $table $pin] pin_slow pin_fast
    set slow [expr {$slow + $pin_slow}]
    set fast [expr {$fast + $pin_fast}]
  }
  set count [llength [dict get $sram_feeders [$macro getName]]]
  return [list [expr {$slow / $count - [sram_latency_ps [$macro getName]/clk]}] \
    [expr {$fast / $count - [sram_latency_ps [$macro getName]/clk fast]}]]
}

set table [clock_latencies]
lassign [latency_means $table] mean_latency mean_latency_fast
puts [format "clk registers: %d, mean latency %.1f ps at SS, %.1f ps at FF" [dict size $table] $mean_latency $mean_latency_fast]
set sram_feeders {}
foreach gate $sram_gates {
  set macro $sram_of([$gate getName])
  set feeders {}
  foreach start [get_fanin -to [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] -startpoints_only -flat] {
    set clock_pin [regsub {/[^/]+$} [get_full_name $start] /CLK]
    if {[dict exists $table $clock_pin]} {
      dict set feeders $clock_pin 1
    }
  }
  if {[dict size $feeders] == 0} {
    error "no registers found feeding [$macro getName]"
  }
  dict set sram_feeders [$macro getName] [dict keys $feeders]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Clock ports
# The SDC drives each clock port with a BUFx2, which took 120 ps to the root and left 142 ps
# of slew at SS on its 117 um wire in release 1.2. A buffer beside each clock pin drives that
# wire instead.
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set buffer [new_clock_buffer $clock_port_buffer ${port}_port_buffer [$box xMin] [$box yMin]]
  foreach iterm [clock_loads $net] {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  [$buffer findITerm A] connect $net
}

# Clock slew
# Slews are read at SS. A net that drives registers or SRAMs is kept under
# a bar that leaves the typical corner's clock-pin slew about 10% under its limit, and every
# other net of the trees under a bar that leaves the slow corner under 90 ps at every pin of
# the tree. A driver over its bar is sized up. A net still over it with the largest driver is
# wire-bound (the tree builder left branch nets of up to 170 um), and before the balancing its
# loads are split in two along its longer side, each part under a new buffer at its centre.
# After the pull-ups, a net above the leaf buffers that is longer than the span limit is split
# as well, since the estimate understates a long net's slew (a 150 um net read 78 ps here and
# 121 ps on the routed extraction). Its loads are roots of their own groups, SRAM taps and
# delay chains, which the trims after it bring back to the mean one by one. A net over leaf
# buffers is left whole there, since its split would give every other such net of its group a
# level buffer.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set frontier {}
  foreach port {clk ring_clk} {
    lappend frontier [[$block findBTerm $port] getNet]
  }
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend frontier [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return [dict values $nets]
}

proc drives_sinks {net} {
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc net_slew_ps {net} {
  set worst 0.0
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

set split_serial 0
# The loads are sorted along the net's longer side and cut where the larger part spans least,
# so that no load lands under a buffer far from it. A cut at the median can put a leaf buffer
# that lies beside the split net's driver under a new buffer far away: in run r21, 11 um and
# 70 um, and its registers came 36 ps after the rest of their group on the routed extraction.
proc split_net {net} {
  global clock_split_buffer split_serial
  set loads [clock_loads $net]
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $loads x $xs y $ys {list $iterm [expr {$axis ? $y : $x}] $x $y}]]
  set cut 1
  set best_span ""
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set span [expr {max([part_span [lrange $sorted 0 [expr {$index - 1}]]], [part_span [lrange $sorted $index end]])}]
    if {$best_span eq "" || $span < $best_span} {
      set best_span $span
      set cut $index
    }
  }
  foreach part [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
    set sum_x 0
    set sum_y 0
    foreach entry $part {
      incr sum_x [lindex $entry 2]
      incr sum_y [lindex $entry 3]
    }
    set buffer [new_clock_buffer $clock_split_buffer clock_split_$split_serial \
      [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
    incr split_serial
    foreach entry $part {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    [$buffer findITerm A] connect $net
  }
}

# Half perimeter of the box around a part's loads, in database units
proc part_span {part} {
  set xs [lmap entry $part {lindex $entry 2}]
  set ys [lmap entry $part {lindex $entry 3}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Levels
# A split puts a buffer level under every load of the net that it cuts. Where those loads lead
# only to registers, every other net of the same group at the same height above the registers
# gets one buffer as well, at the centre of its loads, so that each register of the group keeps
# as many buffers above it as the rest. A group is the registers below one clock gate, or the
# ungated ones below a clock port. Delay buffers beside the leaves make up a missing level on
# the estimate but not on the routed wires (run r21).
proc net_group {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return port:[$bterm getName]
      }
      return port
    }
    if {![is_buffer $driver]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Buffers between the net and the sinks below it, on the deepest way down
proc net_height {net} {
  set height 0
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [clock_loads $output]]} {
        set height [expr {max($height, 1 + [net_height $output])}]
      }
    }
  }
  return $height
}

proc leads_to_registers_only {net} {
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      return 0
    }
    if {[is_buffer $inst] && ![only_flops $inst]} {
      return 0
    }
  }
  return 1
}

# The nets that need a level buffer when the given nets are split
proc level_plan {cut_nets} {
  set levels {}
  set cut_names {}
  foreach net $cut_nets {
    dict set cut_names [$net getName] 1
    if {[leads_to_registers_only $net]} {
      dict set levels "[net_group $net] [net_height $net]" 1
    }
  }
  if {[dict size $levels] == 0} {
    return {}
  }
  set plan {}
  foreach net [clock_tree_nets] {
    if {[dict exists $cut_names [$net getName]] || [net_driver $net] eq "" || [llength [clock_loads $net]] == 0} {
      continue
    }
    if {![leads_to_registers_only $net]} {
      continue
    }
    if {[dict exists $levels "[net_group $net] [net_height $net]"]} {
      lappend plan $net
    }
  }
  return $plan
}

set level_serial 0
proc level_net {net} {
  global clock_split_buffer level_serial
  set loads [clock_loads $net]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [inst_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [new_clock_buffer $clock_split_buffer clock_level_$level_serial \
    [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  incr level_serial
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  [$buffer findITerm A] connect $net
}

proc drives_leaves {net} {
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [drives_sinks [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# Mode 0 sizes only, 1 also splits nets over their bar, 2 also splits long nets above the leaves.
proc repair_clock_slew {split} {
  global clock_sink_slew_ps clock_tree_slew_ps clock_upsize clock_net_span_max
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set pass 1} {$pass <= 3} {incr pass} {
    sta::worst_slack_cmd max
    set sized 0
    set over {}
    foreach net [clock_tree_nets] {
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set box [$net getTermBBox]
      set span [expr {double([$box dx] + [$box dy]) / $dbu}]
      if {$split == 2 && $span > $clock_net_span_max && [llength [clock_loads $net]] > 1 && ![drives_leaves $net]} {
        lappend over [list $net [net_slew_ps $net]]
        continue
      }
      set bar [expr {[drives_sinks $net] ? $clock_sink_slew_ps : $clock_tree_slew_ps}]
      set slew [net_slew_ps $net]
      if {$slew <= $bar} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {[dict exists $clock_upsize $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $clock_upsize $master]]
        incr sized
      } else {
        lappend over [list $net $slew]
      }
    }
    set splits 0
    set levelled 0
    if {$split} {
      set cut {}
      foreach entry $over {
        if {[llength [clock_loads [lindex $entry 0]]] > 1} {
          dict set cut [[lindex $entry 0] getName] [lindex $entry 0]
        }
      }
      set levelled [level_plan [dict values $cut]]
      foreach net [dict values $cut] {
        split_net $net
        incr splits
      }
      foreach net $levelled {
        level_net $net
      }
    }
    puts "clock slew pass $pass: $sized drivers sized up, $splits nets split, [llength $levelled] nets given a level buffer, [llength $over] nets over their bar with the largest driver"
    if {$sized == 0 && $splits == 0} {
      break
    }
    estimate_parasitics -placement
  }
  foreach entry $over {
    puts [format "clock net over its slew bar: %s %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
  }
}

repair_clock_slew 1

# Pull-up
# A gate's clock pin moves up the tree, from its buffer's output to that buffer's input, by
# as many buffers as the SRAM is late, less half a buffer. The wire to the net above adds
# delay that the skipped buffers do not show, so the arrivals are read again and a gate still
# late moves on, for up to four rounds. Buffers left without loads are removed. The SRAM pin
# is read midway between early and late, as the register mean is.
proc sram_latency_ps {pin_name {corner slow}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latency [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $latency clk $corner]} {
    error "no clk latency at $pin_name"
  }
  return [expr {[dict get $latency clk $corner] * 1e12}]
}

# Every move of a round is planned before the first is made, since the timer holds no
# parasitics for a changed net until the next estimate.
# An SRAM gate's tap buffer costs nothing to pass, since the gate gets a new one at its new tap.
# A split buffer is never passed, since that would hang its load back on the long net.
proc pull_up_plan {clock_iterm late} {
  set net [$clock_iterm getNet]
  set chain {}
  set passed 0
  while {$late > 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer $driver] || [string match clock_split_* [$driver getName]]} {
      break
    }
    if {[string match sram_tap_* [$driver getName]]} {
      set step 0.0
    } else {
      set step [expr {[arrival_ps [$driver getName]/Y] - [arrival_ps [$driver getName]/A]}]
      if {$late < $step / 2} {
        break
      }
      incr passed
    }
    set late [expr {$late - $step}]
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$passed == 0} {
    return [list [$clock_iterm getNet] {}]
  }
  return [list $net $chain]
}

# SRAM gate taps
# A pulled-up gate hung straight on a shared net loads it with a wire of up to 150 um, which
# made the nets above balanced groups later and left 174 ps of slew at SS on the map SRAMs'
# gates in release 1.2. A gate further than the tap distance from the other pins of its net is
# driven by a chain of buffers of its own instead, the first beside the nearest of those pins
# and one more for every tap span of wire towards the gate.
set tap_serial 0
proc sram_tap {gate} {
  global sram_tap_buffer sram_tap_distance sram_tap_span tap_serial dbu
  set clock_iterm [$gate findITerm CLK]
  set net [$clock_iterm getNet]
  lassign [inst_center $gate] x y
  set nearest ""
  set nearest_distance 1e12
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate} {
      continue
    }
    lassign [inst_center $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $inst
    }
  }
  if {$nearest eq "" || $nearest_distance < $sram_tap_distance * $dbu} {
    return
  }
  lassign [inst_center $nearest] start_x start_y
  set count [expr {int(ceil(double($nearest_distance) / ($sram_tap_span * $dbu)))}]
  $clock_iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set buffer [new_clock_buffer $sram_tap_buffer sram_tap_$tap_serial \
      [expr {round($start_x + $fraction * ($x - $start_x))}] [expr {round($start_y + $fraction * ($y - $start_y))}]]
    incr tap_serial
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
  }
  $clock_iterm connect $net
}

for {set round 1} {$round <= 6} {incr round} {
  set plans {}
  set table [clock_latencies]
  foreach gate $sram_gates {
    set macro $sram_of([$gate getName])
    set clock_iterm [$gate findITerm CLK]
    set late [expr {$sram_clock_advance_ps - [lindex [sram_lead $macro $table] 0]}]
    lassign [pull_up_plan $clock_iterm $late] net chain
    if {[llength $chain]} {
      lappend plans [list $gate $clock_iterm $net $chain]
    }
  }
  foreach plan $plans {
    lassign $plan gate clock_iterm net chain
    hang_higher $clock_iterm $net $chain
    sram_tap $gate
    puts [format "round %d: %s pulled up %d buffers" $round [$gate getName] [llength $chain]]
  }
  if {[llength $plans] == 0} {
    break
  }
  estimate_parasitics -placement
}

# New tree buffers are legalized before the next reading. Near the map SRAMs the legal sites
# are scarce, and legalizing only at the end of the stage moved SRAM clock pins by up to 19 ps.
detailed_placement
estimate_parasitics -placement

# Gates of small groups
# The tree builder hangs these gates on its leaf buffers as if they were registers, so their
# registers came a gate delay and more behind the rest (the gain-table entries by up to 110 ps
# in release 1.0). The gates get a tree of their own, in clusters of at most sixteen, tapped
# from the register tree where it arrives early by the gate's delay and that tree's own.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [clock_loads $net]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      return
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# Nets of the ungated part of the clk tree, each with its driver's output arrival and place
proc ungated_taps {clock_net} {
  set taps {}
  set frontier [list $clock_net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [regexp {^(gate_tree|sram_tap)_} [$driver getName]]} {
      continue
    }
    if {$driver ne ""} {
      lassign [inst_center $driver] x y
      lappend taps [list $net [arrival_ps [$driver getName]/Y] $x $y]
    }
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return $taps
}

set clock_net [[$block findBTerm clk] getNet]
set other_pins {}
foreach iterm [flop_clock_iterms $clock_net] {
  lappend other_pins [[$iterm getInst] getName]/CLK
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch $direct_gates $inst] < 0 && [lsearch $sram_gates $inst] < 0} {
    lappend other_pins {*}[flop_clock_pins [[$inst findITerm GCLK] getNet]]
  }
}
set register_target [mean_arrival $other_pins]
set direct_pins {}
foreach gate $direct_gates {
  lappend direct_pins {*}[flop_clock_pins [[$gate findITerm GCLK] getNet]]
}
set gate_delays {}
foreach gate $direct_gates {
  set pins [flop_clock_pins [[$gate findITerm GCLK] getNet]]
  lappend gate_delays [expr {[mean_arrival $pins] - [arrival_ps [$gate getName]/CLK]}]
}
set gate_delay [expr {[tcl::mathop::+ {*}$gate_delays] / [llength $gate_delays]}]
set gate_target [expr {$register_target - $gate_delay}]
puts [format "small group gates: %d, register target %.1f ps, gate to registers %.1f ps, gate clock target %.1f ps" \
  [llength $direct_gates] $register_target $gate_delay $gate_target]

foreach gate $direct_gates {
  set clock_iterm [$gate findITerm CLK]
  set old_net [$clock_iterm getNet]
  $clock_iterm disconnect
  remove_unloaded_buffers $old_net
}

set sorted_gates [lsort -command {apply {{a b} {expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}}}} $direct_gates]
set cluster_count [expr {([llength $sorted_gates] + $gate_cluster_size - 1) / $gate_cluster_size}]
set per_cluster [expr {([llength $sorted_gates] + $cluster_count - 1) / $cluster_count}]
set cluster_buffers {}
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
  set members [lrange $sorted_gates [expr {$cluster * $per_cluster}] [expr {($cluster + 1) * $per_cluster - 1}]]
  set sum_x 0
  set sum_y 0
  foreach gate $members {
    lassign [inst_center $gate] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [new_clock_buffer $gate_tree_buffer gate_tree_leaf_$cluster \
    [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  foreach gate $members {
    [$gate findITerm CLK] connect [[$buffer findITerm Y] getNet]
  }
  lappend cluster_buffers $buffer
}
set sum_x 0
set sum_y 0
foreach buffer $cluster_buffers {
  lassign [inst_center $buffer] x y
  incr sum_x $x
  incr sum_y $y
}
set gate_root_x [expr {$sum_x / [llength $cluster_buffers]}]
set gate_root_y [expr {$sum_y / [llength $cluster_buffers]}]
set gate_root [new_clock_buffer $gate_tree_buffer gate_tree_root $gate_root_x $gate_root_y]
foreach buffer $cluster_buffers {
  [$buffer findITerm A] connect [[$gate_root findITerm Y] getNet]
}
# The wire from the tap to the root ran up to 100 um and was routed on M2 in part, 15 ps
# slower than estimated, with 90 ps of slew at SS. A tap buffer midway splits it.
set gate_tap [new_clock_buffer $gate_tree_buffer gate_tree_tap $gate_root_x $gate_root_y]
[$gate_root findITerm A] connect [[$gate_tap findITerm Y] getNet]

# Tap
# The tree's own delay is read with the root on a first tap, and the tap is chosen again from
# that reading. A tap is taken only within reach, since a long wire to it would be late and
# load the tap's other branches.
set gate_clock_pins {}
foreach gate $direct_gates {
  lappend gate_clock_pins [$gate getName]/CLK
}
proc gate_tree_tap {want} {
  global clock_net gate_tap gate_root_x gate_root_y gate_tap_reach
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set root_input [$gate_tap findITerm A]
  if {[$root_input getNet] ne "NULL"} {
    $root_input disconnect
  }
  set taps [ungated_taps $clock_net]
  set best ""
  foreach reach [list $gate_tap_reach [expr {2 * $gate_tap_reach}]] {
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr {(abs($x - $gate_root_x) + abs($y - $gate_root_y)) / double($dbu)}]
      if {$distance > $reach || $arrival > $want} {
        continue
      }
      set cost [expr {$want - $arrival + 0.3 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
        set best_x $x
        set best_y $y
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "no clk tap within [expr {2 * $gate_tap_reach}] um of the gate tree arriving before [format %.1f $want] ps"
  }
  $root_input connect $best
  $gate_tap setLocation [expr {($gate_root_x + $best_x) / 2}] [expr {($gate_root_y + $best_y) / 2}]
  return $best
}

set tree_delay 40.0
for {set round 1} {$round <= 3} {incr round} {
  set best [gate_tree_tap [expr {$gate_target - $tree_delay}]]
  estimate_parasitics -placement
  set root_arrival [arrival_ps [$gate_tap getName]/A]
  set gate_arrival [mean_arrival $gate_clock_pins]
  set tree_delay [expr {$gate_arrival - $root_arrival}]
  puts [format "gate tree round %d: tap %s at %.1f ps, gate clock pins at %.1f ps (target %.1f), tree delay %.1f ps" \
    $round [$best getName] $root_arrival $gate_arrival $gate_target $tree_delay]
  if {abs($gate_arrival - $gate_target) < $clock_delay_step_ps} {
    break
  }
}

# The pull-ups and the gates' tap hang new loads on nets of the tree, so slews are repaired
# once more before the groups are trimmed, splits included.
repair_clock_slew 2
detailed_placement
estimate_parasitics -placement

# Group trim
proc trim_groups {} {
  global block clock_net sram_gates clock_delay_step_ps clock_delay_buffers_max delay_serial
  # Roots
  # Each gate's root is its clock pin. The ungated registers' root is the first fanout point of
  # their own tree, below the chain of single-load buffers that the tree builder puts above it.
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
  set plans {}
  foreach root $roots {
    lassign $root pin pins
    set late [expr {[mean_arrival $pins] - $group_target}]
    puts [format "group %s: %d registers, %.1f ps from the mean" [[$pin getInst] getName] [llength $pins] $late]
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
    while {$late < -$clock_delay_step_ps / 2 && $buffers < $clock_delay_buffers_max} {
      incr buffers
      set late [expr {$late + $clock_delay_step_ps}]
    }
    lappend plans [list $pin $pins [mean_arrival $pins] $chain $net $buffers]
  }

  set removed 0
  foreach plan $plans {
    lassign $plan pin pins before chain net buffers
    if {[llength $chain]} {
      incr removed [hang_higher $pin $net $chain]
    }
    add_delay_buffers $pin $buffers
  }
  estimate_parasitics -placement
  foreach plan $plans {
    lassign $plan pin pins before chain net buffers
    if {[llength $chain] || $buffers} {
      puts [format "%s: %d registers, up %d buffers, %d delay buffers added, from %.1f to %.1f ps" \
        [[$pin getInst] getName] [llength $pins] [llength $chain] $buffers $before [mean_arrival $pins]]
    }
  }
  puts "clock trim: $removed buffers removed, $delay_serial added"
  return $roots
}

# Outlying leaves and registers
# The tree builder leaves some leaf nets well off the register mean (the spare flops' leaves
# by 22 ps on the first placement with spares) and hangs a few registers on branch nets (a
# staging register 53 ps early in release 1.0). A leaf net further than the tolerance from
# the mean has its buffer moved up the tree when late, or delay buffers put in front of it
# when early. A register on a branch net that far off moves to the nearest leaf net of its
# group near the mean, if one lies within reach.
proc pin_iterm {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# The tree builder's dummy loads drive nothing and do not count.
proc only_registers {net} {
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}

proc trim_leaves {roots} {
  global block max_fanout clock_sink_tolerance_ps clock_sink_reach clock_delay_step_ps dbu clock_upsize
  set all_pins {}
  foreach root $roots {
    lappend all_pins {*}[lindex $root 1]
  }
  set register_mean [mean_arrival $all_pins]
  set plans {}
  foreach root $roots {
    lassign $root pin pins
    set group_mean $register_mean
    set leaf_nets {}
    foreach register_pin $pins {
      set net [[pin_iterm $register_pin] getNet]
      dict lappend leaf_nets [$net getName] $register_pin
    }
    set near_nets {}
    set near_loads {}
    dict for {name members} $leaf_nets {
      set net [$block findNet $name]
      if {abs([mean_arrival $members] - $group_mean) <= $clock_sink_tolerance_ps / 2 && [llength [clock_loads $net]] < $max_fanout} {
        lappend near_nets $net
        dict set near_loads $name [llength [clock_loads $net]]
      }
    }
    dict for {name members} $leaf_nets {
      set net [$block findNet $name]
      set error [expr {[mean_arrival $members] - $group_mean}]
      if {abs($error) <= $clock_sink_tolerance_ps} {
        continue
      }
      set driver [net_driver $net]
      if {[only_registers $net] && $driver ne "" && [is_buffer $driver]} {
        set input [$driver findITerm A]
        if {$error > 0} {
          lassign [pull_up_plan $input $error] above chain
          if {[llength $chain]} {
            lappend plans [list leaf $name $error up $input [list $above $chain]]
          } elseif {[dict exists $clock_upsize [[$driver getMaster] getName]]} {
            lappend plans [list leaf $name $error size $driver [dict get $clock_upsize [[$driver getMaster] getName]]]
          }
        } else {
          lappend plans [list leaf $name $error delay $input [expr {max(1, round(-$error / $clock_delay_step_ps))}]]
        }
        continue
      }
      foreach register_pin $members {
        set iterm [pin_iterm $register_pin]
        lassign [inst_center [$iterm getInst]] x y
        set nearest ""
        set nearest_distance [expr {$clock_sink_reach * $dbu}]
        foreach near $near_nets {
          if {[dict get $near_loads [$near getName]] >= $max_fanout - 1} {
            continue
          }
          lassign [inst_center [net_driver $near]] net_x net_y
          set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
          if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $near
          }
        }
        # A register with no such leaf in reach gets delay buffers of its own when early, or
        # moves up the buffers above it when late.
        if {$nearest ne ""} {
          lappend plans [list register $register_pin $error move $iterm $nearest]
          dict incr near_loads [$nearest getName]
        } elseif {$error < 0} {
          lappend plans [list register $register_pin $error delay $iterm [expr {max(1, round(-$error / $clock_delay_step_ps))}]]
        } else {
          lassign [pull_up_plan $iterm $error] above chain
          if {[llength $chain]} {
            lappend plans [list register $register_pin $error up $iterm [list $above $chain]]
          }
        }
      }
    }
  }
  foreach plan $plans {
    lassign $plan kind name error action iterm argument
    if {$action eq "up"} {
      hang_higher $iterm {*}$argument
      puts [format "%s %s %.1f ps off its group, moved up %d buffers" $kind $name $error [llength [lindex $argument 1]]]
    } elseif {$action eq "size"} {
      $iterm swapMaster [[ord::get_db] findMaster $argument]
      puts [format "%s %s %.1f ps off its group, driver sized to %s" $kind $name $error $argument]
    } elseif {$action eq "delay"} {
      add_delay_buffers $iterm $argument
      puts [format "%s %s %.1f ps off its group, %d delay buffers" $kind $name $error $argument]
    } else {
      $iterm disconnect
      $iterm connect $argument
      puts [format "%s %.1f ps off its group, moved to %s" $name $error [$argument getName]]
    }
  }
  puts "outlying leaves and registers: [llength $plans] changes"
  estimate_parasitics -placement
}

# Far registers
# The tree builder can leave a register far out on its leaf: two map registers lay 73 and 78 um
# from their leaf buffer, and the router took that wire partly on M2 and M3, so their clock
# pins read 78.6 ps of slew at SS on the routed extraction while the estimate passed them
# (run r21). A register further than the far distance from its leaf buffer moves to the
# nearest leaf net of its own group whose buffer lies within reach and that has room, before
# the leaves are trimmed.
proc move_far_registers {roots} {
  global block max_fanout clock_sink_far clock_sink_reach dbu
  set moves 0
  foreach root $roots {
    set leaves {}
    foreach register_pin [lindex $root 1] {
      set net [[pin_iterm $register_pin] getNet]
      set driver [net_driver $net]
      if {$driver ne "" && [is_buffer $driver] && [only_registers $net]} {
        dict set leaves [$net getName] $net
      }
    }
    set loads {}
    dict for {name net} $leaves {
      dict set loads $name [llength [clock_loads $net]]
    }
    foreach register_pin [lindex $root 1] {
      set iterm [pin_iterm $register_pin]
      set net [$iterm getNet]
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      lassign [inst_center [$iterm getInst]] x y
      lassign [inst_center $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance <= $clock_sink_far * $dbu} {
        continue
      }
      set nearest ""
      set nearest_distance [expr {$clock_sink_reach * $dbu}]
      dict for {name leaf} $leaves {
        if {$leaf eq $net || [dict get $loads $name] >= $max_fanout - 1} {
          continue
        }
        lassign [inst_center [net_driver $leaf]] leaf_x leaf_y
        set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf_distance < $nearest_distance} {
          set nearest_distance $leaf_distance
          set nearest $leaf
        }
      }
      if {$nearest eq ""} {
        puts [format "register %s %.1f um from its leaf buffer, no leaf of its group in reach" $register_pin [expr {double($distance) / $dbu}]]
        continue
      }
      $iterm disconnect
      $iterm connect $nearest
      dict incr loads [$nearest getName]
      incr moves
      puts [format "register %s %.1f um from its leaf buffer, moved to %s %.1f um away" $register_pin \
        [expr {double($distance) / $dbu}] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
    }
  }
  puts "far registers moved: $moves"
  estimate_parasitics -placement
}

set roots [trim_groups]
move_far_registers $roots
trim_leaves $roots

# Clock slew, after the balancing
# Sizing only from here on, since a split would add a level under part of a balanced group.
repair_clock_slew 0

# Gate tree, corrected last
# The trim changes the loads on the tree above the gates' tap, so the gates' registers are
# brought to the mean of the others once more. The root moves to an earlier tap when late, and
# gets delay buffers when early.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set error [expr {[mean_arrival $direct_pins] - [mean_arrival $other_pins]}]
  set root_arrival [arrival_ps [$gate_tap getName]/A]
  puts [format "gate tree correction %d: registers %.1f ps from the others, root at %.1f ps" $round $error $root_arrival]
  if {abs($error) < $clock_delay_step_ps / 2} {
    break
  }
  if {$error > 0} {
    set best [gate_tree_tap [expr {$root_arrival - $error}]]
    puts "gate tree root moved to [$best getName]"
  } else {
    add_delay_buffers [$gate_tap findITerm A] [expr {max(1, round(-$error / $clock_delay_step_ps))}]
  }
}

# Port registers
# Port budgets count from the mean arrival, and sign-off holds the registers on port paths
# within 5% of the period of it at every corner. A port register further than the port window
# from the mean at SS or FF moves to the leaf net of its own group within reach whose mean lies
# nearest the register mean. One with no such leaf moves up the buffers above it when late,
# or gets delay buffers when early.
proc port_offsets {registers} {
  set table [clock_latencies]
  lassign [latency_means $table] mean mean_fast
  set offsets {}
  foreach pin $registers {
    lassign [dict get $table $pin] slow fast
    dict set offsets $pin [list [expr {$slow - $mean}] [expr {$fast - $mean_fast}]]
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  set worst_pin ""
  dict for {pin off} $offsets {
    foreach value $off {
      if {abs($value) > abs($worst)} {
        set worst $value
        set worst_pin $pin
      }
    }
  }
  return [list $worst $worst_pin]
}

set table [clock_latencies]
set port_registers {}
foreach pin [concat \
  [get_fanout -from [get_ports {s_axis_* scan_in*}] -endpoints_only -flat] \
  [get_fanin -to [get_ports {m_axis_* scan_out*}] -startpoints_only -flat]] {
  set clock_pin [regsub {/[^/]+$} [get_full_name $pin] /CLK]
  if {[dict exists $table $clock_pin]} {
    dict set port_registers $clock_pin 1
  }
}
set port_registers [dict keys $port_registers]
set group_of {}
set members {}
foreach root $roots {
  foreach pin [lindex $root 1] {
    set name [get_full_name [get_pins $pin]]
    dict set group_of $name [lindex $root 0]
    dict lappend members [lindex $root 0] $name
  }
}
set offsets [port_offsets $port_registers]
puts [format "port registers: %d, farthest %.1f ps from the mean at %s" [llength $port_registers] {*}[worst_offset $offsets]]

lassign [latency_means $table] mean mean_fast
set leaf_pins {}
dict for {pin corners} $table {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  dict lappend leaf_pins [$net getName] $pin
}
set plans {}
dict for {pin off} $offsets {
  if {abs([lindex $off 0]) <= $port_register_window_ps && abs([lindex $off 1]) <= $port_register_window_ps} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [inst_center [$iterm getInst]] x y
  set own_net [$iterm getNet]
  set best ""
  set best_error [expr {abs([lindex $off 0])}]
  set nets {}
  foreach member [dict get $members [dict get $group_of $pin]] {
    set net [[sta::sta_to_db_pin [get_pins $member]] getNet]
    dict set nets [$net getName] $net
  }
  foreach net [dict values $nets] {
    if {$net eq $own_net || ![only_registers $net] || [llength [clock_loads $net]] >= $max_fanout} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      continue
    }
    lassign [inst_center $driver] net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) > $port_register_reach * $dbu} {
      continue
    }
    set total 0.0
    foreach member [dict get $leaf_pins [$net getName]] {
      set total [expr {$total + [lindex [dict get $table $member] 0]}]
    }
    set error [expr {abs($total / [llength [dict get $leaf_pins [$net getName]]] - $mean)}]
    if {$error < $best_error - $clock_delay_step_ps / 4} {
      set best_error $error
      set best $net
    }
  }
  if {$best ne ""} {
    lappend plans [list $pin $off move $iterm $best]
  } elseif {[lindex $off 0] > 0} {
    lassign [pull_up_plan $iterm [lindex $off 0]] above chain
    if {[llength $chain]} {
      lappend plans [list $pin $off up $iterm [list $above $chain]]
    }
  } else {
    lappend plans [list $pin $off delay $iterm [expr {max(1, round(-[lindex $off 0] / $clock_delay_step_ps))}]]
  }
}
foreach plan $plans {
  lassign $plan pin off action iterm argument
  if {$action eq "move"} {
    $iterm disconnect
    $iterm connect $argument
    puts [format "port register %s %.1f ps off the mean, moved to %s" $pin [lindex $off 0] [$argument getName]]
  } elseif {$action eq "up"} {
    hang_higher $iterm {*}$argument
    puts [format "port register %s %.1f ps off the mean, moved up %d buffers" $pin [lindex $off 0] [llength [lindex $argument 1]]]
  } else {
    add_delay_buffers $iterm $argument
    puts [format "port register %s %.1f ps off the mean, %d delay buffers" $pin [lindex $off 0] $argument]
  }
}
estimate_parasitics -placement
set offsets [port_offsets $port_registers]
puts [format "port registers after %d changes: farthest %.1f ps from the mean at %s" [llength $plans] {*}[worst_offset $offsets]]

# Mean latency again, after the balancing
set table [clock_latencies]
lassign [latency_means $table] mean_latency mean_latency_fast
puts [format "clk registers: %d, mean latency %.1f ps at SS, %.1f ps at FF" [dict size $table] $mean_latency $mean_latency_fast]

# Lead window
# A pull-up round can skip a buffer larger than the lead still missing, which left two SRAMs
# 87 and 108 ps ahead in release 1.0. An SRAM ahead by more than the window at SS gets delay
# buffers in front of its gate, and one behind it at either corner loses one again. A gate is
# not pulled up here, since its long wire would load a net above groups already balanced
# (they came out up to 50 ps later in a trial).
for {set round 1} {$round <= 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set plans {}
  set table [clock_latencies]
  foreach gate $sram_gates {
    set macro $sram_of([$gate getName])
    set clock_iterm [$gate findITerm CLK]
    lassign [sram_lead $macro $table] lead lead_fast
    set behind [expr {$lead < $sram_clock_lead_min_ps || $lead_fast < $sram_clock_lead_min_fast_ps}]
    set driver [net_driver [$clock_iterm getNet]]
    if {$lead > $sram_clock_lead_max_ps && !$behind} {
      set count [expr {max(1, round(($lead - $sram_clock_advance_ps) / $clock_delay_step_ps))}]
      lappend plans [list $macro $lead delay $clock_iterm $count]
    } elseif {$behind && [string match clock_trim_* [$driver getName]]} {
      lappend plans [list $macro $lead remove $clock_iterm $driver]
    }
  }
  foreach plan $plans {
    lassign $plan macro lead action clock_iterm argument
    if {$action eq "delay"} {
      add_delay_buffers $clock_iterm $argument
      puts [format "round %d: %s %.1f ps ahead, %d delay buffers in front of its gate" $round [$macro getName] $lead $argument]
    } else {
      hang_higher $clock_iterm [[$argument findITerm A] getNet] [list $argument]
      puts [format "round %d: %s %.1f ps ahead, one delay buffer removed" $round [$macro getName] $lead]
    }
  }
  if {[llength $plans] == 0} {
    break
  }
}

# Tree figures on the balancing estimate
estimate_parasitics -placement
set table [clock_latencies]
set latencies [lsort -real [lmap corners [dict values $table] {lindex $corners 0}]]
puts [format "clk registers at SS: least %.1f, mean %.1f, greatest %.1f ps, spread %.1f ps" [lindex $latencies 0] \
  $mean_latency [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
foreach gate $sram_gates {
  set macro $sram_of([$gate getName])
  puts [format "%s clock pin at %.1f ps, %.1f ps ahead of its feeding registers at SS, %.1f ps at FF" [$macro getName] \
    [sram_latency_ps [$macro getName]/clk] {*}[sram_lead $macro $table]]
}
puts [format "port registers: farthest %.1f ps from the mean at %s" {*}[worst_offset [port_offsets $port_registers]]]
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

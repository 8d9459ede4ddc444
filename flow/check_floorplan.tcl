# Floorplan and scan targets held on a placed checkpoint and on the flow's settings

source $::env(CHECK_SETTINGS)
set_thread_count $::env(NUM_THREADS)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set notes {}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area_of {box} {
  return [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Routing layers
# Signals and clocks stay on M1 to M7, and the block's pins too.
set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  foreach layer $layers {
    if {$layer ni $allowed} {
      lappend failures "layers: $kind routing reaches $layer"
    }
  }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne "M9"} {
        lappend failures "layers: supply pin [$bterm getName] on $layer"
      } elseif {!$supply && $layer ni $allowed} {
        lappend failures "layers: pin [$bterm getName] on $layer"
      }
    }
  }
}

# Supply straps
# Straps and rings only on M1, M2, M8 and M9. On M3 to M7 only via stacks and their fill.
set strap_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set shape [$box getWireShapeType]
      if {$shape in {STRIPE RING COREWIRE BLOCKWIRE PADRING}} {
        dict lappend strap_layers $net,$layer $box
        if {$layer ni {M8 M9}} {
          lappend failures "supply: $net strap on $layer"
        }
      } elseif {$layer ni $supply_layers && $shape ne "DRCFILL"} {
        lappend failures "supply: $net $shape shape on $layer"
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $strap_layers $net,$layer]} {
      lappend failures "supply: no $net strap on $layer"
    }
  }
}

# Macros
# Map macros in one row flush with the north edge in column order, pin edges paired across
# shared channels, bin macros in the east part of the logic band facing west.
proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# Pin edge of a fakeram macro: its pins sit on the master's west edge.
proc pin_edge {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return other }
  }
}

set map_order {u_mask_ram u_gain_ram0 u_gain_ram1 u_gain_ram2 u_gain_ram3}
set expected_edges {east west east west east}
set previous ""
set map_bottom [$core yMax]
foreach name $map_order edge $expected_edges {
  set inst [find_macro *${name}.*]
  if {$inst eq ""} {
    lappend failures "macros: $name not found"
    continue
  }
  set box [$inst getBBox]
  set map_bottom [expr {min($map_bottom, [$box yMin])}]
  if {[pin_edge $inst] ne $edge} {
    lappend failures "macros: $name has its pins on the [pin_edge $inst] edge ([$inst getOrient]), $edge expected"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macros: $name is [$inst getOrient], so its read data would not end at the bottom"
  }
  if {abs([$box yMax] - [$core yMax]) > round(0.05 * $dbu)} {
    lappend failures "macros: $name is not flush with the north edge"
  }
  if {$previous ne ""} {
    set previous_box [$previous getBBox]
    if {[$box xMin] <= [$previous_box xMax]} {
      lappend failures "macros: $name is not east of [$previous getName]"
    }
    set gap [microns [expr {[$box xMin] - [$previous_box xMax]}]]
    if {[pin_edge $previous] eq "east" && [pin_edge $inst] eq "west" && $gap < $map_channel - 0.1} {
      lappend failures [format "macros: channel before %s is %.2f um, %.2f planned" $name $gap $map_channel]
    }
  }
  set previous $inst
}

set band_top $map_bottom
foreach name {u_bin_ram0 u_bin_ram1} {
  set inst [find_macro *${name}.*]
  if {$inst eq ""} {
    lappend failures "macros: $name not found"
    continue
  }
  set box [$inst getBBox]
  if {[pin_edge $inst] ne "west"} {
    lappend failures "macros: $name faces [pin_edge $inst], west expected"
  }
  if {[$box xMin] < [$core xMin] + [$core dx] / 2} {
    lappend failures "macros: $name is not in the east half"
  }
  if {[$box yMax] > $band_top} {
    lappend failures "macros: $name reaches above the logic band"
  }
}

# Keep-outs
# No cell inside a macro halo. The channel blockages must be there, and cells may take
# only a small part of them (buffers of repair and the SRAM interface cells).
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0.0 [area_of $box]]
  }
}
if {[llength $channels] < 2} {
  lappend failures "keep-outs: [llength $channels] channel blockages, 2 expected"
}

set intruders 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set kept_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $box]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_of $box]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      incr intruders
      if {$intruders <= 5} {
        lappend failures "keep-outs: [$inst getName] inside the halo of $name"
      }
    }
  }
  set index 0
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2 filled
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      lset channels $index 4 [expr {$filled + [area_of $box]}]
    }
    incr index
  }

  # Scan
  set master_name [$master getName]
  if {[string match SDFH* $master_name]} {
    incr flops
    incr scan_flops
  } elseif {[regexp {^DFF|^SDF|^DHL|^DLL} $master_name]} {
    incr flops
    if {![string match $sync_first_stage [$inst getName]] && ![string match ${spare_prefix}* [$inst getName]]} {
      lappend kept_flops [$inst getName]
    }
  }
}
if {$intruders > 5} {
  lappend failures "keep-outs: [expr {$intruders - 5}] more cells inside macro halos"
}
foreach channel $channels {
  lassign $channel x1 y1 x2 y2 filled area
  set share [expr {$filled / $area}]
  lappend notes [format "channel at x %.1f um: %.1f%% taken by cells" [microns $x1] [expr {100 * $share}]]
  if {$share > $channel_fill_max} {
    lappend failures [format "keep-outs: channel at x %.1f um is %.1f%% filled, at most %.1f%% allowed" [microns $x1] [expr {100 * $share}] [expr {100 * $channel_fill_max}]]
  }
}

# Outline and utilization
# The outline is frozen, so die and core must keep their frozen sizes and the placed design
# must stay under the placement ceiling. The planned starting utilization sized the outline
# at 1.125 GHz. At a shorter period synthesis grows the cells inside the same core, so the
# starting figure is reported against the plan and not held to it.
set die [$block getDieArea]
foreach {name box} [list die $die core $core] {
  if {![info exists frozen_$name]} {
    lappend failures "outline: no frozen_$name in the settings, so the outline is not frozen"
    continue
  }
  lassign [set frozen_$name] width height
  if {[$box dx] != round($width * $dbu) || [$box dy] != round($height * $dbu)} {
    lappend failures [format "outline: %s %.3f x %.3f um, frozen %.3f x %.3f um" $name [microns [$box dx]] [microns [$box dy]] $width $height]
  }
}
lappend notes [format "core %.3f x %.3f um (%.2f:1), die %.3f x %.3f um, as frozen" [microns [$core dx]] [microns [$core dy]] \
  [expr {double([$core dx]) / [$core dy]}] [microns [$die dx]] [microns [$die dy]]]

set synth_cell_area [[odb::dbDoubleProperty_find $block synth_cell_area] getValue]
set starting [expr {($synth_cell_area + $macro_area) / $core_area}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
set growth [expr {$synth_cell_area - ($core_utilization * $core_area - $macro_area)}]
lappend notes [format "utilization: %.1f%% at synthesis, %.1f%% planned. The plan sized the outline at 1.125 GHz. At a shorter period synthesis grows the cells inside the same core, here to %.0f um2 %s the plan." \
  [expr {100 * $starting}] [expr {100 * $core_utilization}] [expr {abs($growth)}] [expr {$growth >= 0 ? "over" : "under"}]]
lappend notes [format "utilization: %.1f%% placed, at most %.1f%%" [expr {100 * $placed}] [expr {100 * $placed_utilization_max}]]
if {$placed > $placed_utilization_max} {
  lappend failures [format "utilization: %.1f%% placed, at most %.1f%%" [expr {100 * $placed}] [expr {100 * $placed_utilization_max}]]
}

# Pins
# West: s_axis_*; east: m_axis_*; south: everything else. Each bus in bit order from the
# south end (west, east) or the west end (south), with its control bits next to it.
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set edge_pins {west {} east {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_place $name] x y
  if {$x <= [$die xMin] + $halo} {
    set edge west
  } elseif {$x >= [$die xMax] - $halo} {
    set edge east
  } elseif {$y <= [$die yMin] + $halo} {
    set edge south
  } else {
    set edge north
  }
  set expected [expr {[string match s_axis_* $name] ? "west" : ([string match m_axis_* $name] ? "east" : "south")}]
  if {$edge ne $expected} {
    lappend failures "pins: $name on the $edge edge, $expected expected"
  } else {
    dict lappend edge_pins $edge [list [expr {$edge eq "south" ? $x : $y}] $name]
  }
}

set groups {
  west {s_axis_tdata {s_axis_tvalid s_axis_tuser s_axis_tlast}}
  east {m_axis_tdata {} m_axis_tuser {m_axis_tvalid m_axis_tlast}}
  south {scan_in scan_en scan_out {} ring_in_data {ring_in_valid ring_in_first} ring_out_data {ring_out_valid ring_out_first}}
}
dict for {edge list} $groups {
  set ordered {}
  foreach entry [lsort -real -index 0 [dict get $edge_pins $edge]] {
    lappend ordered [lindex $entry 1]
  }
  foreach {bus controls} $list {
    set positions {}
    foreach name $ordered {
      if {[regexp "^${bus}\\\[(\\d+)\\\]$" $name -> bit]} {
        lappend positions [list [lsearch -exact $ordered $name] $bit]
      }
    }
    set bits {}
    foreach entry [lsort -integer -index 0 $positions] {
      lappend bits [lindex $entry 1]
    }
    if {$bits ne [lsort -integer $bits] || [llength $bits] == 0} {
      lappend failures "pins: $bus is not in bit order from the start of the $edge edge"
      continue
    }
    set first [lindex [lsort -integer -index 0 $positions] 0 0]
    set last [lindex [lsort -integer -index 0 $positions] end 0]
    if {$last - $first + 1 != [llength $bits]} {
      lappend failures "pins: $bus is split by other pins"
    }
    foreach control $controls {
      set index [lsearch -exact $ordered $control]
      if {$index < 0 || $index < $first - [llength $controls] || $index > $last + [llength $controls]} {
        lappend failures "pins: $control is not next to $bus"
      }
    }
  }
}

# Scan
# Every flop but the first stages of synchronizers and the spare flops is a scan flop. Chains
# are checked once
# they are stitched.
lappend notes "scan: $scan_flops of $flops flops are scan flops"
if {[llength $kept_flops]} {
  lappend failures "scan: [llength $kept_flops] flops are not scan flops, first [lindex $kept_flops 0]"
}

# Loads of a chain net
# The net is followed through buffers, inverters and delay cells, which repair may have
# added, to the scan flops whose SI it drives, the scan_out ports and the synchronizer
# first stages whose D it drives.
proc scan_loads {net} {
  global sync_first_stage
  set loads {flops {} ports {} synchronizers {}}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        dict lappend loads ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        dict lappend loads flops $inst
      } elseif {$pin eq "D" && [string match $sync_first_stage [$inst getName]]} {
        dict lappend loads synchronizers $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# Clock source of a net
# The net is followed back through buffers, inverters, delay cells and clock gates (GCLK to
# CLK). The result is the clock port, or else the place where the trace stops.
proc clock_source {net} {
  global clock_sources
  set trail {}
  set source ""
  while {$source eq ""} {
    if {$net eq "NULL"} {
      set source "an open clock input"
      break
    }
    if {[info exists clock_sources($net)]} {
      set source $clock_sources($net)
      break
    }
    if {$net in $trail} {
      set source "a loop through net [$net getName]"
      break
    }
    lappend trail $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set source "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master] && $pin eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set source "$pin of [$inst getName] ($master)"
    }
  }
  foreach step $trail {
    set clock_sources($step) $source
  }
  return $source
}

# Chain starts
set chain_count 16
set starts {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend failures "scan: port scan_in\[$chain\] is missing"
    lappend starts [dict create flops {} ports {} synchronizers {}]
    continue
  }
  set loads [scan_loads [$port getNet]]
  lappend starts $loads
  if {[llength [dict get $loads flops]]} {
    incr stitched
  }
}

# Chain trace
# Each chain runs from its scan_in port through its flops, SI to QN, to its own scan_out
# port. Chain 15 is the ring domain's and the others are on clk.
set chain_of [dict create]
set lengths {}
if {$stitched == 0} {
  lappend notes "scan: no scan_in reaches an SI pin, so the chains are not stitched yet and their order, length and clock domains were not checked"
} else {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain == $chain_count - 1 ? "ring_clk" : "clk"}]
    set loads [lindex $starts $chain]
    set last ""
    set length 0
    set strays {}
    while {1} {
      set after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
      set next [dict get $loads flops]
      set ports [dict get $loads ports]
      if {[llength $next] > 1} {
        lappend failures "scan: chain $chain branches after $after to [llength $next] SI pins"
        break
      }
      if {[llength $next] == 1 && [llength $ports]} {
        lappend failures "scan: chain $chain reaches [lindex $ports 0] after $after and goes on"
        break
      }
      if {[llength $next] == 0} {
        if {[llength $ports] == 0} {
          lappend failures "scan: chain $chain stops after $length flops at $after, which reaches no SI pin and no scan_out"
        } elseif {$ports ne [list "scan_out\[$chain\]"]} {
          lappend failures "scan: chain $chain ends at [join $ports {, }]"
        } elseif {[llength [dict get $loads synchronizers]]} {
          lappend failures "scan: chain $chain ends on $after, which drives [[lindex [dict get $loads synchronizers] 0] getName]"
        }
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $chain_of $inst]} {
        set other [dict get $chain_of $inst]
        if {$other == $chain} {
          lappend failures "scan: chain $chain loops back from $after to [$inst getName]"
        } else {
          lappend failures "scan: chain $chain joins chain $other at [$inst getName]"
        }
        break
      }
      dict set chain_of $inst $chain
      incr length
      set source [clock_source [[$inst findITerm CLK] getNet]]
      if {$source ne $clock} {
        lappend strays [list $inst $source]
      }
      set last $inst
      set loads [scan_loads [[$inst findITerm QN] getNet]]
    }
    lappend lengths $length
    if {[llength $strays]} {
      lassign [lindex $strays 0] inst source
      set more [expr {[llength $strays] > 1 ? ", and [expr {[llength $strays] - 1}] more" : ""}]
      lappend failures "scan: chain $chain on $clock takes [$inst getName], clocked from $source$more"
    }
  }

  # Chain lengths and coverage
  set clock_lengths [lsort -integer [lrange $lengths 0 end-1]]
  set shortest [lindex $clock_lengths 0]
  set longest [lindex $clock_lengths end]
  lappend notes "scan: [dict size $chain_of] scan flops in $chain_count chains, clk chains of $shortest to $longest flops, ring chain of [lindex $lengths end]"
  if {$longest - $shortest > 1} {
    lappend failures "scan: clk chains range from $shortest to $longest flops, so they are not balanced"
  }
  if {[dict size $chain_of] != $scan_flops} {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chain_of $inst]} {
        lappend failures "scan: [expr {$scan_flops - [dict size $chain_of]}] scan flops are in no chain, first [$inst getName]"
        break
      }
    }
  }
}

# Verdict
foreach note $notes {
  puts "NOTE $note"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "check_floorplan: [llength $failures] failures on $::env(CHECK_DB)"
  exit 1
}
puts "check_floorplan: passed on $::env(CHECK_DB)"

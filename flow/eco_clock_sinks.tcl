# Move of far clock sinks on the routed database, not part of the build
#
# The ECO stage of run r22 (flow/eco.tcl at commit 6ac21da) ran these procedures on the routed
# extraction, after global_route -start_incremental and before the repair, and moved two
# registers. The clock tree stage now moves a register that lies far from its leaf buffer to
# a nearer leaf of its own group, so the ECO stage no longer calls them and no rule or CI run
# sources this file. They expect a session set up as flow/eco.tcl sets it up, with the routed
# extraction read for both corners. A candidate leaf is judged by its registers' arrival, not
# by its clock gate, so a move can cross from one gate's registers to another's; the two
# moves of run r22 stayed on the pipeline gate.
#
# A register's clock pin whose routed slew at SS is over 62 ps moves to a nearer leaf. The
# routed pins read 0.86 times their SS slew at TT in run r21 (78.7 ps at SS, 67.6 ps at TT),
# so 62 ps at SS keeps them under the 54 ps target at TT and the sign-off's 60 ps.
set eco_clock_sink_slew_ps 62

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

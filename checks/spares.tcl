# Spare cells on the final database and their reach from every register

set check_name SPARES
source [file join [file dirname [info script]] common.tcl]

# Settings
# CHECK_SPARE_REACH may tighten the settings' reach for a negative test, never loosen it.
set settings [read_settings]
foreach name {spare_prefix spare_cells spare_ties spare_clusters spare_reach} {
  if {![info exists $name]} {
    fail "no $name in $settings"
  }
}
set reach $spare_reach
if {[info exists ::env(CHECK_SPARE_REACH)]} {
  set reach $::env(CHECK_SPARE_REACH)
  if {![string is double -strict $reach] || $reach > $spare_reach} {
    fail "CHECK_SPARE_REACH=$reach, a distance up to $spare_reach um expected"
  }
}

set kinds {}
dict for {tie entry} $spare_ties {
  dict set kinds $tie [list [lindex $entry 0] 1]
}
foreach {kind cell count tie} $spare_cells {
  dict set kinds $kind [list $cell $count]
}

# Database
set block [read_check_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# A clock net followed back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A net on a supply or on a tie cell's output, and no port
proc is_tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Spares by cluster
set pattern "^[string map {. \\.} $spare_prefix](\[a-z0-9\]+)_(\[a-z\]+)(\[0-9\]+)\$"
set members {}
set spares {}
set found {}
set unplaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  if {![regexp $pattern $name -> cluster kind index]} {
    lappend failures "$name is no spare name"
    continue
  }
  if {![dict exists $kinds $kind]} {
    lappend failures "$name is of no spare kind"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $kinds $kind] 0]} {
    lappend failures "$name is $master, not [lindex [dict get $kinds $kind] 0]"
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr unplaced
    if {$unplaced <= 5} {
      lappend failures "$name is not placed in the core"
    }
  }
  dict lappend members $cluster $inst
  dict set spares $name [list $inst $cluster $kind]
  dict set found $cluster $kind [expr {[dict exists $found $cluster $kind] ? [dict get $found $cluster $kind] + 1 : 1}]
}
if {$unplaced > 5} {
  lappend failures "[expr {$unplaced - 5}] more spares not placed in the core"
}

# Spares on the database
# The grade uses no spare, so every input is on a supply or a tie cell's output, a flop's CLK
# on the tree of clk. A tie drives spares alone and every other output is open. Gates, ties
# and tie nets stay dont_touch.
set open_inputs 0
set loaded 0
set open_outputs 0
set touchable 0
set tie_nets {}
dict for {cluster insts} $members {
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![is_flop $master] && ![$inst isDoNotTouch]} {
      incr touchable
      if {$touchable <= 5} {
        lappend failures "$name is not dont_touch"
      }
    }
    foreach iterm [signal_iterms $inst] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {[is_flop $master] && $pin eq "CLK"} {
          if {$net eq "NULL" || [clock_port $net] ne "clk"} {
            incr open_inputs
            if {$open_inputs <= 5} {
              lappend failures "$name/CLK is not on the tree of clk"
            }
          }
          continue
        }
        if {[is_tied $net]} {
          if {[$net getSigType] ni {POWER GROUND}} {
            dict set tie_nets [$net getName] $net
          }
        } else {
          incr open_inputs
          if {$open_inputs <= 5} {
            lappend failures "$name/$pin is not tied"
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        if {![string match TIE* $master]} {
          incr open_outputs
        }
        if {$net eq "NULL"} {
          continue
        }
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {$load eq $iterm} {
            continue
          }
          if {![string match TIE* $master] || ![string match ${spare_prefix}* [[$load getInst] getName]]} {
            incr loads
          }
        }
        if {$loads} {
          incr loaded
          if {$loaded <= 5} {
            lappend failures "$name/$pin has $loads loads"
          }
        }
      }
    }
  }
}
dict for {name net} $tie_nets {
  if {![$net isDoNotTouch]} {
    incr touchable
    if {$touchable <= 5} {
      lappend failures "tie net $name is not dont_touch"
    }
  }
}
if {$open_inputs > 5} {
  lappend failures "[expr {$open_inputs - 5}] more spare inputs not tied or clocked"
}
if {$loaded > 5} {
  lappend failures "[expr {$loaded - 5}] more spare outputs loaded"
}
if {$touchable > 5} {
  lappend failures "[expr {$touchable - 5}] more spares or tie nets not dont_touch"
}

# Counts
# Every cluster holds the plan for each kind.
set incomplete {}
dict for {cluster counts} $found {
  dict for {kind entry} $kinds {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$count != [lindex $entry 1]} {
      lappend incomplete "$cluster has $count $kind, [lindex $entry 1] planned"
    }
  }
}
foreach entry [lrange $incomplete 0 4] {
  lappend failures $entry
}
if {[llength $incomplete] > 5} {
  lappend failures "[expr {[llength $incomplete] - 5}] more kinds short in clusters"
}
if {[dict size $members] != $spare_clusters} {
  lappend failures "[dict size $members] clusters found, $spare_clusters expected"
}

puts "spares: [dict size $members] clusters on $::env(CHECK_DB), $spare_clusters expected"
puts ""
puts [format "%-10s %-22s %11s %8s %6s" kind cell "per cluster" planned found]
set total 0
dict for {kind entry} $kinds {
  lassign $entry cell count
  set sum 0
  dict for {cluster counts} $found {
    if {[dict exists $counts $kind]} {
      incr sum [dict get $counts $kind]
    }
  }
  incr total $sum
  puts [format "%-10s %-22s %11d %8d %6d" $kind $cell $count [expr {$count * $spare_clusters}] $sum]
}
puts [format "%-10s %-22s %11s %8s %6d" all "" "" "" $total]
puts ""
puts "spares: [dict size $tie_nets] tie nets and $open_outputs open outputs of the spares checked"
puts ""

# Reach
# Manhattan distance from the middle of every register to the middle of the nearest complete
# cluster, which is the mean of its cells' middles. A cluster is complete while it holds a
# spare of every kind. A register takes the unit of the top-level instance in its name, and
# registers of fcp itself form the unit fcp.
set centers {}
set complete {}
dict for {cluster insts} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set entry [list $cluster [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  lappend centers $entry
  set every_kind 1
  dict for {kind kind_entry} $kinds {
    if {![dict exists $found $cluster $kind]} {
      set every_kind 0
    }
  }
  if {$every_kind} {
    lappend complete $entry
  }
}
if {[llength $centers] == 0} {
  fail "no spare cells named ${spare_prefix}* on $::env(CHECK_DB)"
}
if {[llength $complete] == 0} {
  fail "no cluster on $::env(CHECK_DB) holds a spare of every kind"
}

proc nearest {centers x y} {
  set nearest ""
  set distance ""
  foreach entry $centers {
    lassign $entry cluster cluster_x cluster_y
    set length [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
    if {$distance eq "" || $length < $distance} {
      set distance $length
      set nearest $cluster
    }
  }
  return [list $nearest $distance]
}

set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_flop [[$inst getMaster] getName]] || [string match ${spare_prefix}* $name]} {
    continue
  }
  if {![regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
    set unit fcp
  }
  lassign [center $inst] x y
  lassign [nearest $complete $x $y] cluster distance
  set distance [expr {$distance / $dbu}]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 -1 "" ""]
  }
  lassign [dict get $units $unit] count worst worst_register worst_cluster
  incr count
  if {$distance > $worst} {
    set worst $distance
    set worst_register $name
    set worst_cluster $cluster
  }
  dict set units $unit [list $count $worst $worst_register $worst_cluster]
}

puts "spares: [llength $complete] of [llength $centers] clusters hold a spare of every kind"
puts [format "%-18s %9s %10s %-8s %s" unit registers "worst um" cluster register]
set far {}
set farthest 0.0
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count worst worst_register worst_cluster
  puts [format "%-18s %9d %10.1f %-8s %s" $unit $count $worst $worst_cluster $worst_register]
  set farthest [expr {max($farthest, $worst)}]
  if {$worst > $reach} {
    lappend far [format "%s %.1f um" $unit $worst]
  }
}
puts ""
if {[llength $far]} {
  lappend failures "registers farther than $reach um from a cluster in [join $far {, }]"
}

# Verdict
foreach failure $failures {
  puts "spares: $failure"
}
if {[llength $failures]} {
  fail "[lindex $failures 0][expr {[llength $failures] > 1 ? " (and [expr {[llength $failures] - 1}] more)" : ""}]"
}
puts [format "spares: %d cells in %d clusters, every register within %.1f um of a complete one (at most %s um)" \
  $total [dict size $members] $farthest $reach]
puts "SPARES PASS"

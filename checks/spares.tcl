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

# Used spares
# CHECK_SPARES_USED names the table of spares that a metal-only ECO wired into the logic.
# Without it every spare must still be tied, as in a release without such an ECO.
set used {}
set table ""
if {[info exists ::env(CHECK_SPARES_USED)]} {
  set table $::env(CHECK_SPARES_USED)
  if {![file isfile $table] || [catch {open $table} handle]} {
    fail "no used-spares table at $table"
  }
  set header 0
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {!$header} {
      if {$fields ne {spare cell function}} {
        fail "$table line $number is not the header spare, cell, function"
      }
      set header 1
      continue
    }
    lassign $fields name cell function
    if {[llength $fields] != 3 || ![regexp {^\S+$} $name] || ![regexp {^\S+$} $cell] || [string trim $function] eq ""} {
      fail "$table line $number not read, a spare, a cell and a function separated by tabs expected: $line"
    }
    if {[dict exists $used $name]} {
      fail "$table line $number lists $name a second time"
    }
    dict set used $name [list $cell $function]
  }
  close $handle
  if {[dict size $used] == 0} {
    fail "$table lists no spare"
  }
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

# Used spares on the database
# A used spare takes every input from the logic, a flop's CLK still from the tree of clk, and
# drives a load. It may have lost its dont_touch mark, which odb needs off to rewire it.
set used_by_cluster {}
set used_places {}
dict for {name entry} $used {
  lassign $entry cell function
  if {![dict exists $spares $name]} {
    lappend failures "$name in $table is no spare on $::env(CHECK_DB)"
    continue
  }
  lassign [dict get $spares $name] inst cluster kind
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    lappend failures "$name is listed as $cell but is $master"
  }
  foreach iterm [signal_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend failures "$name is listed as used but its $pin is open"
      } elseif {[is_tied $net]} {
        lappend failures "$name is listed as used but its $pin is still on a tie ([$net getName])"
      } elseif {[is_flop $master] && $pin eq "CLK" && [clock_port $net] ne "clk"} {
        lappend failures "$name is listed as used but its CLK is not on the tree of clk"
      }
    } elseif {[$iterm isOutputSignal]} {
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
      }
      if {$loads == 0} {
        lappend failures "$name is listed as used but its $pin drives nothing"
      }
    }
  }
  dict set used_by_cluster $cluster $kind [expr {[dict exists $used_by_cluster $cluster $kind] ? [dict get $used_by_cluster $cluster $kind] + 1 : 1}]
  lassign [center $inst] x y
  lappend used_places [list $name $cell $cluster [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $function]
}

# Remaining spares
# Every input is on a supply or a tie cell's output, a flop's CLK on the tree of clk. A tie
# drives spares alone and every other output is open. Gates, ties and tie nets stay dont_touch.
set open_inputs 0
set loaded 0
set open_outputs 0
set touchable 0
set tie_nets {}
dict for {cluster insts} $members {
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $used $name]} {
      continue
    }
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
# Used and remaining spares of every cluster make up the plan for each kind.
set incomplete {}
dict for {cluster counts} $found {
  dict for {kind entry} $kinds {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set taken [expr {[dict exists $used_by_cluster $cluster $kind] ? [dict get $used_by_cluster $cluster $kind] : 0}]
    if {$count != [lindex $entry 1]} {
      lappend incomplete "$cluster has $taken used and [expr {$count - $taken}] remaining $kind, [lindex $entry 1] planned"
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
if {$table ne ""} {
  puts "spares: [dict size $used] used, as listed in $table"
  puts ""
  puts [format "%-22s %-22s %-8s %8s %8s  %s" "used spare" cell cluster "x um" "y um" function]
  foreach entry $used_places {
    lassign $entry name cell cluster x y function
    puts [format "%-22s %-22s %-8s %8.2f %8.2f  %s" $name $cell $cluster $x $y $function]
  }
}
puts ""
puts [format "%-10s %-22s %11s %8s %6s %10s" kind cell "per cluster" planned used remaining]
set total_used 0
set total_remaining 0
dict for {kind entry} $kinds {
  lassign $entry cell count
  set sum 0
  set taken 0
  dict for {cluster counts} $found {
    if {[dict exists $counts $kind]} {
      incr sum [dict get $counts $kind]
    }
    if {[dict exists $used_by_cluster $cluster $kind]} {
      incr taken [dict get $used_by_cluster $cluster $kind]
    }
  }
  incr total_used $taken
  incr total_remaining [expr {$sum - $taken}]
  puts [format "%-10s %-22s %11d %8d %6d %10d" $kind $cell $count [expr {$count * $spare_clusters}] $taken [expr {$sum - $taken}]]
}
puts [format "%-10s %-22s %11s %8s %6d %10d" all "" "" "" $total_used $total_remaining]
puts ""
puts "spares: [dict size $tie_nets] tie nets and $open_outputs open outputs of the remaining spares checked"
puts ""

# Reach
# Manhattan distance from the middle of every register to the nearest cluster's middle,
# which is the mean of its cells' middles, used ones included since they stay in place. A
# cluster serves only while it holds a free spare of every kind. A register takes the unit of
# the top-level instance in its name, and registers of fcp itself, used spare flops among
# them, form the unit fcp.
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

  set free 1
  dict for {kind kind_entry} $kinds {
    set count [expr {[dict exists $found $cluster $kind] ? [dict get $found $cluster $kind] : 0}]
    if {[dict exists $used_by_cluster $cluster $kind]} {
      incr count -[dict get $used_by_cluster $cluster $kind]
    }
    if {$count < 1} {
      set free 0
    }
  }
  if {$free} {
    lappend complete $entry
  }
}
if {[llength $centers] == 0} {
  fail "no spare cells named ${spare_prefix}* on $::env(CHECK_DB)"
}
if {[llength $complete] == 0} {
  fail "no cluster on $::env(CHECK_DB) holds a free spare of every kind"
}
set short [expr {[llength $centers] - [llength $complete]}]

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
set moved {}
set moved_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_flop [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match ${spare_prefix}* $name] && ![dict exists $used $name]} {
    continue
  }
  if {![regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
    set unit fcp
  }
  lassign [center $inst] x y
  lassign [nearest $complete $x $y] cluster distance
  set distance [expr {$distance / $dbu}]
  lassign [nearest $centers $x $y] before_cluster before_distance
  if {$before_cluster ne $cluster} {
    dict incr moved $unit
    if {[llength $moved_registers] < 10} {
      lappend moved_registers [list $name $before_cluster [expr {$before_distance / $dbu}] $cluster $distance]
    }
  }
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

if {$short} {
  puts "spares: [llength $complete] of [llength $centers] clusters hold a free spare of every kind"
}
puts [format "%-18s %9s %10s %-8s %s" unit registers "worst um" cluster register]
set far {}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count worst worst_register worst_cluster
  puts [format "%-18s %9d %10.1f %-8s %s" $unit $count $worst $worst_cluster $worst_register]
  if {$worst > $reach} {
    lappend far [format "%s %.1f um" $unit $worst]
  }
}
puts ""
if {[llength $far]} {
  lappend failures "registers farther than $reach um from a cluster in [join $far {, }]"
}

# Registers that lost their nearest cluster
if {[dict size $moved]} {
  set count 0
  foreach unit [dict keys $moved] {
    incr count [dict get $moved $unit]
  }
  puts "spares: $count registers have a new nearest cluster, since theirs lost a kind"
  puts [format "%-18s %9s" unit registers]
  foreach unit [lsort [dict keys $moved]] {
    puts [format "%-18s %9d" $unit [dict get $moved $unit]]
  }
  puts ""
  puts [format "%-44s %-8s %7s   %-8s %7s" register before um after um]
  foreach entry $moved_registers {
    lassign $entry name before_cluster before_distance cluster distance
    puts [format "%-44s %-8s %7.1f   %-8s %7.1f" $name $before_cluster $before_distance $cluster $distance]
  }
  if {$count > [llength $moved_registers]} {
    puts "and [expr {$count - [llength $moved_registers]}] more"
  }
  puts ""
}

# Verdict
foreach failure $failures {
  puts "spares: $failure"
}
if {[llength $failures]} {
  fail "[lindex $failures 0][expr {[llength $failures] > 1 ? " (and [expr {[llength $failures] - 1}] more)" : ""}]"
}
if {$table eq ""} {
  puts "spares: $total_remaining cells in [dict size $members] clusters, every register within $reach um of one"
} else {
  puts "spares: $total_used used and $total_remaining remaining in [dict size $members] clusters, every register within $reach um of one of the [llength $complete] with every kind"
}
puts "SPARES PASS"

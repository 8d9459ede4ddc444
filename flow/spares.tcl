# Spare cells: tied clusters over the logic band and beside the register file and ring

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/4_1_global.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    error "spares: [$inst getName] is already in the database"
  }
}

# Cluster outline
# A cluster is laid out in two rows and then legalized with the cells around it.
set cluster_width 0
dict for {kind tie} $spare_ties {
  set cluster_width [expr {$cluster_width + [[$db findMaster [lindex $tie 0]] getWidth]}]
}
foreach {kind cell count tie} $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell for kind $kind"
  }
  if {![dict exists $spare_ties $tie]} {
    error "spares: kind $kind names tie $tie, which is not among $spare_ties"
  }
  set cluster_width [expr {$cluster_width + $count * [$master getWidth]}]
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set half_width [expr {$cluster_width / 4}]
set cluster_height [expr {2 * $row_height}]

# Free places
# Rows stop at the macro halos. A place is the middle of a cluster's lower edge, on a row,
# with the whole cluster clear of every blockage, so that the map channels stay empty.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= 2 * $half_width} {
    lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_place {x y} {
  global rows blockages half_width cluster_height
  set best ""
  foreach row $rows {
    lassign $row x1 row_y x2
    set place_x [expr {min(max($x, $x1 + $half_width), $x2 - $half_width)}]
    set distance [expr {abs($place_x - $x) + abs($row_y - $y)}]
    if {$best ne "" && $distance >= [lindex $best 2]} {
      continue
    }
    set clear 1
    foreach blockage $blockages {
      lassign $blockage bx1 by1 bx2 by2
      if {$place_x - $half_width < $bx2 && $place_x + $half_width > $bx1 && $row_y < $by2 && $row_y + $cluster_height > $by1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best [list $place_x $row_y $distance]
    }
  }
  return $best
}

# Grid
# One cluster at the middle of every pitch square of the core. A point that falls in a macro,
# a halo or a blockage moves to the nearest free place within half a pitch, or is dropped.
set pitch [expr {round($spare_pitch * $dbu)}]
set clusters {}
set dropped 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set place [free_place $x $y]
    if {$place eq "" || [lindex $place 2] > $pitch / 2} {
      incr dropped
      continue
    }
    lappend clusters [format "c%02d" [expr {[llength $clusters] / 2}]] [lrange $place 0 1]
  }
}
set grid_clusters [expr {[llength $clusters] / 2}]
puts "Spare grid: $grid_clusters clusters at a $spare_pitch um pitch, $dropped points in macros, halos or channels"

# Clusters beside units
# Each goes where the unit's registers are densest: at the register with the most others of
# its unit within half a pitch.
foreach {name pattern} $spare_beside {
  set places {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $places] == 0} {
    error "spares: no registers match $pattern"
  }
  set densest ""
  set most -1
  foreach place $places {
    lassign $place x y
    set near 0
    foreach other $places {
      if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $pitch / 2} {
        incr near
      }
    }
    if {$near > $most} {
      set most $near
      set densest $place
    }
  }
  set place [free_place {*}$densest]
  if {$place eq ""} {
    error "spares: no free place near the registers of $pattern"
  }
  lappend clusters $name [lrange $place 0 1]
  puts [format "Spare cluster %s beside %d registers of %s, %d within %.1f um, at %.1f %.1f um" $name \
    [llength $places] $pattern $most [expr {$spare_pitch / 2}] [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
}
if {[dict size $clusters] != $spare_clusters} {
  error "spares: [dict size $clusters] clusters found, the settings expect $spare_clusters"
}

# Tie loads
# A flop's CLK goes to the clock, every other input to its tie. The scan stage removes a tie
# without loads, which odb refuses for a dont_touch cell.
dict for {tie entry} $spare_ties {
  set loads 0
  foreach {kind cell count kind_tie} $spare_cells {
    if {$kind_tie eq $tie} {
      set pins 0
      foreach mterm [[$db findMaster $cell] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
          incr pins
        }
      }
      if {[string match DFF* $cell]} {
        incr pins -1
      }
      incr loads [expr {$count * $pins}]
    }
  }
  if {$loads > $max_fanout} {
    error "spares: each $tie drives $loads inputs, over the fanout limit of $max_fanout"
  }
  if {$loads == 0} {
    error "spares: $tie drives no input, and the scan stage would stop on removing it"
  }
}

# Cells
set clock [[$block findBTerm clk] getNet]
set created 0
dict for {cluster place} $clusters {
  lassign $place center_x row_y
  set x [expr {$center_x - $half_width}]
  set y $row_y
  set cells {}
  set ties {}
  dict for {tie entry} $spare_ties {
    lassign $entry cell pin
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${spare_prefix}${cluster}_${tie}0]
    set net [odb::dbNet_create $block ${spare_prefix}${cluster}_${tie}]
    [$inst findITerm $pin] connect $net
    dict set ties $tie $net
    lappend cells $inst
  }
  foreach {kind cell count tie} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${spare_prefix}${cluster}_${kind}${index}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[string match DFF* $cell] && [$mterm getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect [dict get $ties $tie]
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $center_x + $half_width && $y == $row_y} {
      set x [expr {$center_x - $half_width}]
      set y [expr {$row_y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
  incr created [llength $cells]
}

# Keeping out of repair
# Gates, ties and tie nets are dont_touch, which keeps repair and buffering off them. Spare
# flops stay free, since the tree builder stops on a dont_touch sink. global_connect skips a
# dont_touch cell, so the supplies are joined first.
global_connect
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Legal positions
detailed_placement
check_placement
puts "Spare cells: $created in [dict size $clusters] clusters ($grid_clusters on the grid)"

write_db $flow_dir/4_2_spares.odb
file copy -force $flow_dir/4_1_global.sdc $flow_dir/4_2_spares.sdc

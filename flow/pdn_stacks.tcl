# Via stacks that cross an M8 strap of the other supply

# Counts the M8 pads of stacks (any M8 shape that is no strap) that overlap an M8 strap of
# the other supply, which would short the two.
proc crossing_stacks {block} {
  set nets {VDD VSS}
  set straps {}
  foreach name $nets {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getWireShapeType] eq "STRIPE"} {
          lappend straps [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set count 0
  foreach name $nets {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getWireShapeType] eq "STRIPE"} {
          continue
        }
        foreach strap $straps {
          lassign $strap other x1 y1 x2 y2
          if {$other ne $name && [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr count
            break
          }
        }
      }
    }
  }
  return $count
}

# Two vias of one supply at nearly the same place, one from the mesh and one from a stack,
# can put V8 cuts closer than the deck's 57 nm. Of each such pair the via with fewer cuts is
# removed, since its M8 and M9 shapes are joined by the other. Returns the count removed.
proc remove_clashing_cuts {block} {
  set cuts {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        set shapes [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
        lassign [$box getViaXY] x y
        set own {}
        foreach shape $shapes {
          if {[[$shape getTechLayer] getName] eq "V8"} {
            lappend own [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          }
        }
        foreach cut $own {
          lappend cuts [list $cut $box [llength $own]]
          lassign $cut x1 y1
          lappend tiles([expr {$x1 / 1000}],[expr {$y1 / 1000}]) [list $cut $box [llength $own]]
        }
      }
    }
  }
  set doomed [dict create]
  foreach entry $cuts {
    lassign $entry cut box count
    lassign $cut x1 y1 x2 y2
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key [expr {$x1 / 1000 + $dx}],[expr {$y1 / 1000 + $dy}]
        if {![info exists tiles($key)]} {
          continue
        }
        foreach other $tiles($key) {
          lassign $other cut2 box2 count2
          if {$box2 eq $box || $cut2 eq $cut} {
            continue
          }
          lassign $cut2 a1 b1 a2 b2
          if {max($a1 - $x2, $x1 - $a2) < 57 && max($b1 - $y2, $y1 - $b2) < 57} {
            dict set doomed [expr {$count2 <= $count ? $box2 : $box}] 1
          }
        }
      }
    }
  }
  foreach box [dict keys $doomed] {
    odb::dbSBox_destroy $box
  }
  return [dict size $doomed]
}

# Metal-only ECO: the patch's routed wires replayed into the patched database

set out_dir $::env(ECO_DIR)
read_db $out_dir/eco_patch.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc layer {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "eco_splice: no layer $name"
  }
  return $layer
}

# A branch is encoded into a scratch net's wire and appended to the tapped net's wire.
proc finish {} {
  global encoder target appended scratch
  if {$encoder eq ""} {
    return
  }
  $encoder end
  set encoder ""
  if {$appended ne ""} {
    $appended append $target
    odb::dbNet_destroy $scratch
  }
}

# Wires
# The opcodes come in the decoder's order, so each point and via gets the same junction
# id in the new wire, and the map only guards that.
set nets 0
set encoder ""
set appended ""
foreach line [split [string trim [read [open $out_dir/eco_wires.txt]]] \n] {
  set fields [lassign $line opcode]
  switch -- $opcode {
    NET - BRANCH {
      finish
      set net [$block findNet [lindex $fields 0]]
      if {$net eq "NULL"} {
        error "eco_splice: no net [lindex $fields 0] in the patched database"
      }
      set old [$net getWire]
      if {$opcode eq "NET"} {
        if {$old ne "NULL"} {
          odb::dbWire_destroy $old
        }
        set target [odb::dbWire_create $net]
        set appended ""
      } else {
        if {$old eq "NULL"} {
          error "eco_splice: tapped net [lindex $fields 0] has no wire to branch from"
        }
        set scratch [odb::dbNet_create $block eco_splice_scratch]
        set target [odb::dbWire_create $scratch]
        set appended $old
      }
      set encoder [odb::dbWireEncoder]
      $encoder begin $target
      set junctions [dict create]
      incr nets
    }
    PATH {
      lassign $fields name type
      $encoder newPath [layer $name] $type
    }
    JUNCTION {
      lassign $fields junction name type
      $encoder newPath [dict get $junctions $junction] $type
    }
    SHORT {
      lassign $fields junction name type
      $encoder newPathShort [dict get $junctions $junction] [layer $name] $type
    }
    VWIRE {
      lassign $fields junction name type
      $encoder newPathVirtualWire [dict get $junctions $junction] [layer $name] $type
    }
    POINT {
      lassign $fields junction x y
      dict set junctions $junction [$encoder addPoint $x $y]
    }
    POINT_EXT {
      lassign $fields junction x y extension
      dict set junctions $junction [$encoder addPoint $x $y $extension]
    }
    TECH_VIA {
      lassign $fields junction name
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        error "eco_splice: no technology via $name"
      }
      dict set junctions $junction [$encoder addTechVia $via]
    }
    VIA {
      lassign $fields junction name
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        error "eco_splice: no block via $name in the patched database"
      }
      dict set junctions $junction [$encoder addVia $via]
    }
    RECT {
      $encoder addRect {*}$fields
    }
    default {
      error "eco_splice: unknown line '$line'"
    }
  }
}
finish
puts "ECO splice: $nets wires and branches"

# Rule check of the patch region
# Every net is regular here, so the router's checker sees the patch against the held
# wires. For each marker on a patch net, the other net's shapes at the marker, grown by
# 3 nm, become keep-outs for the next routing round, which then holds the patch clear of
# their corners by the router's ordinary spacing.
set x1 ""
foreach line [split [string trim [read [open $out_dir/eco_nets.txt]]] \n] {
  set wire [[$block findNet [lindex $line 0]] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {$x1 eq ""} {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      }
      set x1 [expr {min($x1, [$shape xMin])}]
      set y1 [expr {min($y1, [$shape yMin])}]
      set x2 [expr {max($x2, [$shape xMax])}]
      set y2 [expr {max($y2, [$shape yMax])}]
    }
  }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set region [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
drt::check_drc -box $region -output_file $out_dir/eco_check.rpt -marker_name eco_check

# Markers between base nets alone were there before the patch and are left as they are.
# A marker on one patch net alone (an end-of-line rule at its own jog) is counted, and the
# sign-off judges it.
set patch_names [dict create]
foreach line [split [string trim [read [open $out_dir/eco_nets.txt]]] \n] {
  dict set patch_names [lindex $line 0] 1
}
set count 0
set alone 0
set handle [open $out_dir/eco_keepouts.txt a]
set dbu [$block getDbUnitsPerMicron]
set report [read [open $out_dir/eco_check.rpt]]
foreach {all sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report] {
  set patch 0
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name] && [dict exists $patch_names [string map {\\ {}} $name]]} {
      set patch 1
    }
  }
  if {!$patch} {
    continue
  }
  if {[llength $sources] < 2} {
    incr alone
    continue
  }
  incr count
  set mx1 [expr {round($x1 * $dbu)}]
  set my1 [expr {round($y1 * $dbu)}]
  set mx2 [expr {round($x2 * $dbu)}]
  set my2 [expr {round($y2 * $dbu)}]
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> name] || [dict exists $patch_names [string map {\\ {}} $name]]} {
      continue
    }
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set boxes {}
        if {[$shape isVia]} {
          lassign [$shape getViaXY] vx vy
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
          lassign $box box_layer bx1 by1 bx2 by2
          if {$box_layer eq $layer && $bx1 <= $mx2 && $bx2 >= $mx1 && $by1 <= $my2 && $by2 >= $my1} {
            puts $handle [list $layer [expr {$bx1 - 3}] [expr {$by1 - 3}] [expr {$bx2 + 3}] [expr {$by2 + 3}]]
          }
        }
      }
    }
  }
}
close $handle
if {[llength [regexp -all -inline {violation type:} $report]] != [llength [regexp -all -inline {bbox = } $report]]} {
  error "eco_splice: $out_dir/eco_check.rpt has a marker that does not parse"
}
puts "ECO check: $alone markers on a patch net alone"
puts "ECO check: $count markers between a patch net and another net in the patch region"

write_db $out_dir/eco_route.odb

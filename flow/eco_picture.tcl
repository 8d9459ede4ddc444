# Picture of the metal-only ECO, first step: the patch region's cells and the patch wires, for flow/eco_picture.py

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc grow {box} {
  global window
  lassign $window x0 y0 x1 y1
  set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

proc inside {box} {
  global window
  lassign $window x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Used spares
set used [dict create]
foreach line [split [read [open $::env(PICTURE_SPARES)]] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line] || [string match "spare\tcell\t*" $line]} {
    continue
  }
  lassign [split $line \t] name cell function
  if {![regexp {^spare_[^_]+_} $name] || [$block findInst $name] eq "NULL"} {
    error "eco_picture: no spare $name in the database"
  }
  dict set used $name $function
}
if {[dict size $used] == 0} {
  error "eco_picture: no used spare in $::env(PICTURE_SPARES)"
}

# Patch nets
set patch_nets {}
set branched [dict create]
foreach line [split [read [open $::env(PICTURE_NETS)]] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    error "eco_picture: no net [lindex $line 0] in the database"
  }
  lappend patch_nets $net
  if {[lindex $line 1] eq "branched"} {
    dict set branched [$net getName] 1
  }
}

# Wires of the base
# A tapped net keeps its old wire, so only its branch is drawn: shapes that the base's
# wire of the same net holds are left out, and of its cells only the driver is marked.
set base_shapes [dict create]
if {[dict size $branched] > 0} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(PICTURE_BASE_DB)
  set base_block [[$base_db getChip] getBlock]
  foreach name [dict keys $branched] {
    set paths [odb::dbWirePathItr]
    $paths begin [[$base_block findNet $name] getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          dict set base_shapes "$name via [$shape getViaXY]" 1
        } else {
          dict set base_shapes "$name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]" 1
        }
      }
    }
  }
}

# Tapped cells and patch wires
# Every other instance on a patch net is a base cell that the patch taps, unless it
# belongs to a spare cluster (the tie cells).
set tapped [dict create]
set wires {}
set window [list inf inf -inf -inf]
foreach name [dict keys $used] {
  grow [[$block findInst $name] getBBox]
}
foreach net $patch_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $branched [$net getName]] && ![$iterm isOutputSignal] && ![string match spare_* [$inst getName]]} {
      continue
    }
    grow [$inst getBBox]
    if {![string match spare_* [$inst getName]]} {
      dict set tapped [$inst getName] 1
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco_picture: patch net [$net getName] has no wire"
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {![dict exists $base_shapes "[$net getName] via $x $y"]} {
          lappend wires "via [$net getName] $x $y"
        }
      } elseif {![dict exists $base_shapes "[$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"]} {
        lappend wires "wire [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        grow $shape
      }
    }
  }
}
set margin [expr {3 * $dbu}]
lassign $window x0 y0 x1 y1
set x0 [expr {$x0 - $margin}]
set y0 [expr {$y0 - $margin}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]
set window [list $x0 $y0 $x1 $y1]

# Table
# Spare clusters that reach into the window are written whole, so that their frames close.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_} [$inst getName]] && [inside [$inst getBBox]]} {
    dict set clusters [lindex [split [$inst getName] _] 1] 1
  }
}

set out [open $::env(PICTURE_TABLE) w]
puts $out "window $window"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[regexp {^spare_([^_]+)_} $name -> cluster]} {
    if {![dict exists $clusters $cluster]} {
      continue
    }
  } elseif {![inside $box]} {
    continue
  }
  if {[dict exists $used $name]} {
    set kind used
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[dict exists $tapped $name]} {
    set kind tapped
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $out "$kind $name [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach line $wires {
  puts $out $line
}
foreach name [dict keys $used] {
  puts $out "function $name [dict get $used $name]"
}
close $out
puts "eco_picture: [dict size $used] used spares, [llength $patch_nets] patch nets, [dict size $tapped] tapped cells,\
  window [format "%.1f x %.1f" [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]] um"

# Layout picture, first step: every placed cell with its box and unit, and the pins, for flow/picture.py

set db_file $::env(PICTURE_DB)
set table_file $::env(PICTURE_TABLE)

read_db $db_file
set block [ord::get_db_block]

# Units
# Flat synthesis keeps the unit in register names only. Every other cell takes the unit
# that most of its neighbours on small nets have, over three rounds.
proc name_unit {name} {
  if {[regexp {^(u_[a-z]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  lappend cells $inst
  set unit([$inst getName]) [name_unit [$inst getName]]
}

for {set round 0} {$round < 3} {incr round} {
  set found {}
  foreach inst $cells {
    set name [$inst getName]
    if {$unit($name) ne ""} {
      continue
    }
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {[info exists unit($neighbour)] && $unit($neighbour) ne ""} {
          dict incr votes $unit($neighbour)
        }
      }
    }
    if {[dict size $votes]} {
      lappend found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  foreach {name guess} $found {
    set unit($name) $guess
  }
}

set out [open $table_file w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst $cells {
  set box [$inst getBBox]
  set name [$inst getName]
  set group [expr {$unit($name) eq "" ? "other" : $unit($name)}]
  puts $out "$name [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out

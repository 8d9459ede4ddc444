# A rerouted net given a wire along a held net's wire, caught by flow/eco_reroute_check.tcl

read_db $::env(ECO_DB)
set block [ord::get_db_block]

set rerouted [dict create]
foreach line [split [string trim [read [open $::env(FLOW_DIR)/5_3_eco_nets.txt]]] \n] {
  if {![string match #* $line]} {
    dict set rerouted [lindex [split $line " "] 0] 1
  }
}

# First rerouted net with a wire
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    break
  }
}

# A straight M3 segment of a held net
set segment ""
foreach held [$block getNets] {
  if {[$held isSpecial] || [dict exists $rerouted [$held getName]] || [$held getWire] eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$held getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {$segment eq "" && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M3" && [$shape getDY] > 1000} {
        set segment [list [$shape getTechLayer] [expr {([$shape xMin] + [$shape xMax]) / 2}] \
          [expr {[$shape yMin] + 100}] [expr {[$shape yMax] - 100}]]
        break
      }
    }
  }
  if {$segment ne ""} {
    break
  }
}
lassign $segment layer x y1 y2

# The segment is drawn as a second path of the rerouted net.
set scratch [odb::dbNet_create $block eco_negative_scratch]
set wire [odb::dbWire_create $scratch]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y1
$encoder addPoint $x $y2
$encoder end
[$net getWire] append $wire
odb::dbNet_destroy $scratch
puts "[$net getName] drawn over [$held getName] on M3 at x $x from $y1 to $y2"

write_db $::env(SCRATCH_DB)

# Die and core against the frozen outline, and placed utilization

set check_name OUTLINE
source [file join [file dirname [info script]] common.tcl]

# Frozen outline and limit
set settings [read_settings]
foreach name {frozen_die frozen_core} {
  if {![info exists $name]} {
    fail "no $name in $settings, so the outline is not frozen"
  }
  set size [set $name]
  if {[llength $size] != 2 || ![string is double -strict [lindex $size 0]] || ![string is double -strict [lindex $size 1]]} {
    fail "$name is {$size}, {width height} in um expected"
  }
}
if {![info exists placed_utilization_max] || ![string is double -strict $placed_utilization_max]} {
  fail "no placed_utilization_max in $settings"
}

# Database
set block [read_check_db]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Sizes are compared in database units, so the frozen figures must sit on the 1 nm grid.
set failures {}
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  lassign [set frozen_$name] width height
  set measured [format "%.3f x %.3f um" [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
  puts [format "outline: %s %s, frozen %.3f x %.3f um" $name $measured $width $height]
  if {[$box dx] != round($width * $dbu) || [$box dy] != round($height * $dbu)} {
    lappend failures [format "%s is %s, not the frozen %.3f x %.3f um" $name $measured $width $height]
  }
}

# Utilization
# Standard cells with taps, and macros, over the core. Fill and decaps are left out
# because after filling they take every free site.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set cell_area 0.0
set macro_area 0.0
set excluded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[$box getDX] * double([$box getDY])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr excluded
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0 || $macro_area == 0} {
  fail "no placed standard cells or macros found"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set square_microns [expr {double($dbu) * $dbu}]
puts [format "outline: standard cells %.1f um2 (taps included, %d fill and decap cells excluded), macros %.1f um2, core %.1f um2" \
  [expr {$cell_area / $square_microns}] $excluded [expr {$macro_area / $square_microns}] [expr {$core_area / $square_microns}]]
puts [format "outline: placed utilization %.2f%%, at most %.2f%%" [expr {100 * $utilization}] [expr {100 * $placed_utilization_max}]]
if {$utilization > $placed_utilization_max} {
  lappend failures [format "placed utilization %.2f%% is over %.2f%%" [expr {100 * $utilization}] [expr {100 * $placed_utilization_max}]]
}

# Verdict
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "OUTLINE PASS"

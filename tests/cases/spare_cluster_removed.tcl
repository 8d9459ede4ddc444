# Spare cluster nearest the core's middle removed, caught by checks/spares.tcl

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Cluster nearest the core's middle
set nearest ""
set distance ""
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\[a-z0-9\]+)_" [$inst getName] -> cluster]} {
    continue
  }
  lassign [$inst getLocation] x y
  set length [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$distance eq "" || $length < $distance} {
    set distance $length
    set nearest $cluster
  }
}
if {$nearest eq ""} {
  error "break_spares: no spare cells in $::env(CHECK_DB)"
}

# Its cells and tie nets
# odb refuses to touch a dont_touch object, so the marks are taken off first.
set cells {}
set nets {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}${nearest}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend cells $inst
  }
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}${nearest}_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "cluster $nearest removed, [llength $cells] cells"

write_db $::env(SCRATCH_DB)

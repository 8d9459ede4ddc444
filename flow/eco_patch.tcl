# Metal-only ECO: STATUS.under_floor_seen built from spare cells on the release 1.2 base

source [file join [file dirname [info script]] settings.tcl]

set base_db $::env(ECO_BASE_DB)
set out_dir $::env(ECO_DIR)
read_db $base_db
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the base"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no cell driver"
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# Tapped nets
# Registers are found by name. The STATUS decode is the term that gates bit 2
# (under_floor) into the read value: under_floor's QN passes two inverters into an OR
# term whose other input is low only for a STATUS decode.
set phase_n [pin_net [find_inst {u_centroid.phase[6]_reg}] QN]
set under_n [pin_net [find_inst {u_centroid.under_reg}] QN]
set valid_n [pin_net [find_inst {u_control.u_regs.command_valid_reg}] QN]
set write_n [pin_net [find_inst {u_control.u_regs.command_write_reg}] QN]

# Buffered copies
# A register's QN is an x1 output, and a branch of 10 to 20 um to a spare slows every path
# that it launches. Where the QN net drives a non-inverting buffer with room for a load,
# the buffer's output carries the same value from a stronger driver, and the patch taps
# that instead: the branch then loads the buffer, not the register.
proc buffered_copy {name net} {
  global max_fanout
  set best $net
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set copy [pin_net $inst Y]
      if {[llength [loads $copy]] < $max_fanout - 1} {
        set best $copy
        break
      }
    }
  }
  if {$best ne $net} {
    puts "Tap $name moves from [$net getName] to the buffered copy [$best getName] ([[driver $best] getName])"
  } else {
    puts "Tap $name has no buffered copy and stays on [$net getName]"
  }
  return $best
}
set phase_n [buffered_copy phase_n $phase_n]
set under_n [buffered_copy under_n $under_n]
set valid_n [buffered_copy valid_n $valid_n]
set write_n [buffered_copy write_n $write_n]

set net [pin_net [find_inst {u_centroid.under_floor_reg}] QN]
set inversions 0
while {1} {
  set next ""
  foreach iterm [loads $net] {
    set cell [[$iterm getInst] getMaster]
    if {[string match INV* [$cell getName]]} {
      set next [pin_net [$iterm getInst] Y]
    } elseif {[string match OA211* [$cell getName]] && $inversions == 2} {
      set term $iterm
    }
  }
  if {[info exists term] || $next eq "" || $inversions > 2} {
    break
  }
  set net $next
  incr inversions
}
if {![info exists term] || [[$term getMTerm] getName] ne "A1"} {
  error "eco: no OR term found for STATUS.under_floor in the read value"
}
set status_decode_n [pin_net [$term getInst] A2]

# Read value of bit 3
# read_local[3] takes AOI22(!valid, QN, B1, B2), where B2 is the product of the
# non-staging terms. The new term !(STATUS & seen) joins that product.
set read_gate [driver [pin_net [find_inst {u_control.u_regs.read_local[3]_reg}] D]]
if {![string match AOI22* [[$read_gate getMaster] getName]]} {
  error "eco: read_local\[3\] is not driven by an AOI22"
}
set read_terms [pin_net $read_gate B2]

foreach {name net} [list phase_n $phase_n under_n $under_n valid_n $valid_n write_n $write_n \
    status_decode_n $status_decode_n read_terms $read_terms] {
  puts [format "Tap %-16s %-12s driven by %s, %d loads" $name [$net getName] [[driver $net] getName] [llength [loads $net]]]
  if {[llength [loads $net]] >= $max_fanout} {
    error "eco: tap $name ([$net getName]) has no room for another load"
  }
}

# Patch
# Each entry: name, spare kind, input pins and their nets, output pin and its new net.
# The flop holds under_floor_seen, so its QN is the flag's complement.
#   under_decided = deciding & under
#   status_read   = STATUS decode & command_valid (& !command_write, in kept)
#   kept          = seen & !(status_read & !command_write)
#   next          = !rst & (under_decided | kept)
#   read_terms'   = read_terms & !(STATUS decode & seen)
set patch {
  decided  nor      {A phase_n B under_n}                        Y  under_decided
  decode   nor      {A status_decode_n B valid_n}                Y  status_decode_valid
  flag     flop     {D seen_next}                                QN seen_n
  kept     aoi      {A1 status_decode_valid A2 write_n B seen_n}  Y  seen_kept
  next     mux      {A1 reset_n A2 under_decided B1 reset_n B2 seen_kept} Y seen_next
  read     oai      {A1 seen_n A2 status_decode_n B read_terms}  Y  read_terms_new_n
  readbuf  inverter {A read_terms_new_n}                          Y  read_terms_new
}
set functions {
  decided "under_decided = deciding & under"
  decode  "STATUS decode & command_valid"
  flag    "under_floor_seen register (QN = !under_floor_seen)"
  kept    "under_floor_seen & !(STATUS read)"
  next    "!rst & (under_decided | kept), the flag's next state"
  read    "!(read_local[3] terms & !(STATUS decode & under_floor_seen))"
  readbuf "read_local[3] terms with under_floor_seen"
}

# Spare choice
# Each patch cell takes the nearest free spare of its kind to the nets that it joins: the
# middle of each tapped net's pins, and the spares already chosen on its patch nets.
set free {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(c\[0-9\]+|\[a-z\]+)_(\[a-z\]+)\[0-9\]+\$" [$inst getName]]} {
    lappend free $inst
  }
}

set nets [dict create phase_n $phase_n under_n $under_n valid_n $valid_n write_n $write_n \
  status_decode_n $status_decode_n read_terms $read_terms]

set chosen [dict create]
set base_pins [dict create read_terms_new [list [center $read_gate]]]

proc anchor {pins} {
  global nets chosen patch base_pins
  set points {}
  foreach {pin name} $pins {
    if {[dict exists $base_pins $name]} {
      lappend points {*}[dict get $base_pins $name]
    }
    if {[dict exists $nets $name]} {
      set x 0
      set y 0
      set iterms [[dict get $nets $name] getITerms]
      foreach iterm $iterms {
        lassign [center [$iterm getInst]] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      lappend points [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
    } else {
      foreach {cell kind inputs output_pin output} $patch {
        if {($output eq $name || [lsearch -exact [dict values $inputs] $name] >= 0) && [dict exists $chosen $cell]} {
          lappend points [center [dict get $chosen $cell]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    return ""
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# A cluster serves the reach rule only while it holds every kind, so taking the last spare
# of a kind from a complete cluster costs one grid pitch more than its distance.
proc breaks_cluster {inst} {
  global free
  regexp {^(.*)_[a-z]+[0-9]+$} [$inst getName] -> cluster
  set kinds {}
  foreach other $free {
    if {[regexp {^(.*)_([a-z]+)[0-9]+$} [$other getName] -> other_cluster kind] && $other_cluster eq $cluster} {
      dict incr kinds $kind
    }
  }
  regexp {_([a-z]+)[0-9]+$} [$inst getName] -> kind
  if {[dict get $kinds $kind] > 1} {
    return 0
  }
  global spare_cells
  foreach {spare_kind cell count tie} $spare_cells {
    if {![dict exists $kinds $spare_kind]} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kind point} {
  global free spare_prefix spare_pitch block
  set best ""
  set best_distance 0
  foreach inst $free {
    if {![regexp "_${kind}\[0-9\]+\$" [$inst getName]]} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {[breaks_cluster $inst]} {
      set distance [expr {$distance + round($spare_pitch * [$block getDbUnitsPerMicron])}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kind $kind"
  }
  return $best
}

# Cells with tapped nets choose first, then the rest as their neighbours are known.
set order {}
foreach pass {tapped joined} {
  foreach {cell kind inputs output_pin output} $patch {
    if {$cell in $order} {
      continue
    }
    set pins [concat $inputs [list $output_pin $output]]
    set tapped 0
    foreach {pin name} $pins {
      if {[dict exists $nets $name]} {
        set tapped 1
      }
    }
    if {$pass eq "joined" || $tapped} {
      set point [anchor $pins]
      if {$point eq ""} {
        continue
      }
      set spare [nearest_spare $kind $point]
      dict set chosen $cell $spare
      set free [lsearch -all -inline -not -exact $free $spare]
      lappend order $cell
    }
  }
}
foreach {cell kind inputs output_pin output} $patch {
  if {![dict exists $chosen $cell]} {
    set spare [nearest_spare $kind [anchor [concat $inputs [list $output_pin $output]]]]
    dict set chosen $cell $spare
    set free [lsearch -all -inline -not -exact $free $spare]
  }
}

# Reset tap
# The AO22 takes !rst from the net of the reset tree nearest to it that has room for
# another load: buffers keep the polarity and inverters flip it.
set mux [dict get $chosen next]
lassign [center $mux] mux_x mux_y
set reset_net [pin_net [find_inst {u_rst_sync.stage2_reg}] QN]
set candidates {}
set queue [list $reset_net 0]
while {[llength $queue] > 0} {
  set queue [lassign $queue net inverted]
  if {$inverted && [llength [loads $net]] < $max_fanout} {
    set distance ""
    foreach iterm [loads $net] {
      lassign [center [$iterm getInst]] x y
      set d [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    lappend candidates [list $distance $net]
  }
  foreach iterm [loads $net] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)} $cell]} {
      lappend queue [pin_net [$iterm getInst] Y] [expr {$inverted ^ [string match INV* $cell]}]
    }
  }
}
set reset_n [lindex [lsort -integer -index 0 $candidates] 0 1]
dict set nets reset_n $reset_n
puts [format "Tap %-16s %-12s driven by %s, %d loads" reset_n [$reset_n getName] [[driver $reset_n] getName] [llength [loads $reset_n]]]

# Connections
# Spares, their tie nets and tapped nets lose their dont_touch mark, which odb needs to
# rewire them. A tie net that lost a pin is rerouted with the patch.
# A net that loses a pin loses its wire and is routed again: the spares' tie nets and the
# read gate's old input. A tapped net only gains loads, so it keeps its wire and gets a
# branch to each new pin.
set changed [dict create]
set branches [dict create]
foreach {cell kind inputs output_pin output} $patch {
  set inst [dict get $chosen $cell]
  $inst setDoNotTouch 0
  foreach {pin name} [concat $inputs [list $output_pin $output]] {
    if {![dict exists $nets $name]} {
      set net [odb::dbNet_create $block eco_$name]
      dict set nets $name $net
    }
  }
}
foreach {cell kind inputs output_pin output} $patch {
  set inst [dict get $chosen $cell]
  foreach {pin name} [concat $inputs [list $output_pin $output]] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      dict set changed [$old getName] $old
    }
    set net [dict get $nets $name]
    $net setDoNotTouch 0
    $iterm connect $net
    if {[$net getWire] eq "NULL"} {
      dict set changed [$net getName] $net
    } else {
      dict lappend branches [$net getName] "[$inst getName]/$pin"
    }
  }
}

# The marks go back on the spares and tie nets, which keeps later repair off them.
foreach {cell kind inputs output_pin output} $patch {
  set inst [dict get $chosen $cell]
  if {$kind ne "flop"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# The read gate's B2 moves from the old product to the new one.
set iterm [$read_gate findITerm B2]
$iterm disconnect
$iterm connect [dict get $nets read_terms_new]
dict set changed [$read_terms getName] $read_terms
dict unset branches [$read_terms getName]

# Report
set report [open $out_dir/eco_patch.txt w]
puts $report "# Spare cells used by the metal-only ECO (generated by flow/eco_patch.tcl)"
foreach {cell kind inputs output_pin output} $patch {
  set inst [dict get $chosen $cell]
  lassign [center $inst] x y
  set line [format "%-8s %-22s %-22s at %7.2f %7.2f" $cell [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  foreach {pin name} [concat $inputs [list $output_pin $output]] {
    append line " $pin=[[dict get $nets $name] getName]"
  }
  puts $report $line
}
close $report

set table [open $out_dir/eco_spares.tsv w]
puts $table "# Spare cells used by the metal-only ECO, generated by flow/eco_patch.tcl"
puts $table "spare\tcell\tfunction"
foreach {cell kind inputs output_pin output} $patch {
  set inst [dict get $chosen $cell]
  puts $table "[$inst getName]\t[[$inst getMaster] getName]\t[dict get $functions $cell]"
}
close $table

set handle [open $out_dir/eco_nets.txt w]
set rerouted 0
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    puts $handle "$name rerouted"
    incr rerouted
  } else {
    puts $handle "$name new"
  }
}
dict for {name pins} $branches {
  puts $handle "$name branched [join $pins]"
}
close $handle
puts "ECO patch: [dict size $chosen] spare cells, [dict size $changed] nets to route ($rerouted of them rerouted), [dict size $branches] tapped nets to branch"

write_db $out_dir/eco_patch.odb
write_def $out_dir/eco_patch.def

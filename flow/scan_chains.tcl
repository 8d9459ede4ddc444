# Scan chains: stitch the scan flops of each clock domain in placement order

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports

# Clock domains
# A clock net is followed back through buffers, inverters, delay cells and clock gates
# (GCLK to CLK) until it reaches a port. Anything else ahead of a scan flop stops the stage.
proc clock_root {net} {
  global clock_roots
  set trail {}
  while {![info exists clock_roots($net)]} {
    lappend trail $net
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "scan_chains: clock net [$net getName] has no driver"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set pin [[$driver getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[string match ICG* $master] && $pin eq "GCLK"} {
        set net [[$inst findITerm CLK] getNet]
      } else {
        error "scan_chains: clock net [[lindex $trail 0] getName] reaches $pin of [$inst getName] ($master)"
      }
      if {$net eq "NULL"} {
        error "scan_chains: [$inst getName] ($master) on a clock path has an open input"
      }
      continue
    }
    if {$root ni {clk ring_clk}} {
      error "scan_chains: clock net [[lindex $trail 0] getName] comes from port $root"
    }
    set clock_roots($net) $root
  }
  foreach step $trail {
    set clock_roots($step) $clock_roots($net)
  }
  return $clock_roots($net)
}

set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_chains: [$inst getName] has no clock"
  }
  dict lappend flops [clock_root $clock_net] $inst
}
set scan_flops [expr {[llength [dict get $flops clk]] + [llength [dict get $flops ring_clk]]}]
puts "Scan flops: [llength [dict get $flops clk]] on clk, [llength [dict get $flops ring_clk]] on ring_clk"

# Placement order
# Each chain takes a band of the core with an equal share of its domain's flops, chain 0 in
# the west. It runs up and down an even number of strips inside its band, so both of its
# ends lie near the south edge with the scan ports. Strips about twice the mean flop spacing
# wide keep each SI wire near that spacing.
set strip_width 4.32
set chains {}
foreach {clock count} {clk 15 ring_clk 1} {
  set places {}
  foreach inst [dict get $flops $clock] {
    set box [$inst getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set places [lsort -integer -index 0 $places]
  set base [expr {[llength $places] / $count}]
  set extra [expr {[llength $places] % $count}]
  set start 0
  for {set band 0} {$band < $count} {incr band} {
    set length [expr {$base + ($band < $extra ? 1 : 0)}]
    if {$length == 0} {
      error "scan_chains: a $clock chain has no flops"
    }
    set members [lrange $places $start [expr {$start + $length - 1}]]
    incr start $length
    set west [lindex $members 0 0]
    set width [expr {[lindex $members end 0] - $west + 1}]
    set strips [expr {max(2, 2 * round($width / (2.0 * $strip_width * $dbu)))}]
    set keys {}
    foreach place $members {
      lassign $place x y inst
      set strip [expr {min(int(($x - $west) * $strips / $width), $strips - 1)}]
      lappend keys [list $strip [expr {$strip % 2 ? -$y : $y}] $x $inst]
    }
    set order {}
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keys]]] {
      lappend order [lindex $key 3]
    }
    lappend chains [list $clock $order]
  }
}

# Chain ends
# No chain may end on a flop that drives a synchronizer's first stage, to keep scan_out off
# the clock-domain crossings. Such a chain ends instead on the nearest flop before it that
# drives none, which is moved there from its place.
proc feeds_synchronizer {inst} {
  global sync_first_stage
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D" && [string match $sync_first_stage [$load getName]]} {
        return 1
      }
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] && $pin eq "A"} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return 0
}

set moved 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain 1]
  if {![feeds_synchronizer [lindex $members end]]} {
    continue
  }
  set position [expr {[llength $members] - 2}]
  while {$position >= 0 && [feeds_synchronizer [lindex $members $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "scan_chains: every flop of chain $chain drives a synchronizer's first stage"
  }
  lset chains $chain 1 [concat [lreplace $members $position $position] [list [lindex $members $position]]]
  incr moved
}
puts "Chain ends moved off synchronizer inputs: $moved"

# Port buffers
# buffer_ports leaves a port alone when nothing reads it or a tie cell drives it, so a
# missing buffer is made here. A scan_in buffer stands at its pin. A scan_out buffer stands
# beside the last flop of its chain, so that flop's functional net takes one more input and
# not the long wire to the port. Repair below buffers those wires and legalizes the cells.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added {}
proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
}

# Stitching
# Every SI is moved from the flop's own QN to the QN of the flop before it in its chain.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] clock members

  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set chain_net ""
  foreach iterm [$port_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set chain_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$chain_net eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set pin [[lindex [$port getBPins] 0] getBBox]
    place_near $buffer [$pin xMin] [$pin yMin]
    set chain_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
    lappend added $buffer
  }

  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $chain_net
    set chain_net [[$inst findITerm QN] getNet]
    if {$chain_net eq "NULL"} {
      set chain_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $chain_net
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $port_net
  }
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    if {$driver ne ""} {
      $driver disconnect
    }
    [$buffer findITerm Y] connect $port_net
    lappend added $buffer
  }
  [$buffer findITerm A] connect $chain_net
  place_near $buffer {*}[[lindex $members end] getLocation]
}

# Ties left without loads
set removed_ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set tie_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  if {$tie_net eq "NULL"} {
    odb::dbInst_destroy $inst
    incr removed_ties
  } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tie_net
    incr removed_ties
  }
}
puts "Tie cells removed: $removed_ties, port buffers added: [llength $added]"

# Electrical repair
# Only the long wires between the scan ports and the chain ends should need buffers here.
read_sdc $flow_dir/4_place.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
repair_design
set stitched_slack [format "WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts "Setup after stitching: $stitched_slack"

# Setup repair and legal positions
# Each SI adds its pin and a short wire to a QN net, which costs a critical path about 15 ps.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
detailed_placement
global_connect
check_placement
estimate_parasitics -placement
set repaired_slack [format "WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts "Setup after repair: $repaired_slack"

# Chain trace
# Each chain is followed again from its scan_in port through the netlist alone, buffers
# included, so a flop that is left out, reached twice or clocked from the other port stops
# the stage.
set visited [dict create]
set traced {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set clock [lindex $chains $chain 0]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set wire 0.0
  set previous ""
  while {1} {
    set next {}
    set ends 0
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ends 1
        }
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$load getMaster] getName]]} {
          lappend next $load
        } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          set output [[$load findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
      }
    }
    if {[llength $next] > 1} {
      error "scan_chains: chain $chain forks after [llength $members] flops into [llength $next] SI pins"
    }
    if {[llength $next] == 0} {
      break
    }
    if {$ends} {
      error "scan_chains: chain $chain reaches scan_out\[$chain\] after [llength $members] flops and goes on"
    }
    set inst [lindex $next 0]
    if {[dict exists $visited $inst]} {
      error "scan_chains: [$inst getName] is reached twice, in chain [dict get $visited $inst] and chain $chain"
    }
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
      error "scan_chains: chain $chain on $clock takes [$inst getName], which runs on the other clock"
    }
    dict set visited $inst $chain
    lappend members $inst
    if {$previous ne ""} {
      set a [$previous getLocation]
      set b [$inst getLocation]
      set wire [expr {$wire + (abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
    }
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ends} {
    error "scan_chains: chain $chain stops after [llength $members] flops without reaching scan_out\[$chain\]"
  }
  if {[feeds_synchronizer [lindex $members end]]} {
    error "scan_chains: chain $chain ends on [[lindex $members end] getName], which drives a synchronizer's first stage"
  }
  if {$members ne [lindex $chains $chain 1]} {
    error "scan_chains: chain $chain traces to [llength $members] flops, [llength [lindex $chains $chain 1]] were stitched"
  }
  lappend traced [list $chain $clock $members $wire]
}
if {[dict size $visited] != $scan_flops} {
  foreach inst [concat {*}[dict values $flops]] {
    if {![dict exists $visited $inst]} {
      error "scan_chains: [expr {$scan_flops - [dict size $visited]}] scan flops are in no chain, first [$inst getName]"
    }
  }
}

# Reports
# Every flop inverts (SI to QN) and the port buffers do not, so scan_out shows the pattern
# at scan_in delayed by the chain length and inverted when that length is odd.
set summary [open $reports/scan_chains.txt w]
set table [open $reports/scan_chains.tsv w]
puts $summary "Scan chains of [$block getName]: $scan_flops scan flops in [llength $traced] chains"
puts $summary ""
puts $summary [format "%-5s %-8s %6s %10s %-8s %10s  %-44s  %s" chain clock length inversions scan_out "SI wire um" "first flop" "last flop"]
puts $table "chain\tclock\tposition\tinstance"
foreach entry $traced {
  lassign $entry chain clock members wire
  set length [llength $members]
  puts $summary [format "%-5d %-8s %6d %10d %-8s %10.0f  %-44s  %s" $chain $clock $length $length \
    [expr {$length % 2 ? "inverted" : "true"}] $wire \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  set position 0
  foreach inst $members {
    puts $table "$chain\t$clock\t$position\t[$inst getName]"
    incr position
  }
}
puts $summary ""
puts $summary "SI wire is the Manhattan distance between the flops of a chain, port connections excluded."
puts $summary "Synchronizer first stages ($sync_first_stage) are no scan flops, and no chain ends on a flop"
puts $summary "that drives one ($moved chain ends were moved for it)."
puts $summary "Setup in func at the slow corner, placement parasitics: $stitched_slack after stitching,"
puts $summary "$repaired_slack after repair."
close $summary
close $table

write_db $flow_dir/4_scan.odb
file copy -force $flow_dir/4_place.sdc $flow_dir/4_scan.sdc

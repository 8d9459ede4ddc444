# Report on a placed checkpoint: setup at the slow corner, area, cells, Vt mix and fanout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set stage $::env(REPORT_STAGE)
set reports $flow_dir/reports
read_db $flow_dir/$stage.odb
read_sdc $flow_dir/$stage.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Setup
report_worst_slack -max > $reports/${stage}_timing.txt
report_tns >> $reports/${stage}_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/${stage}_timing.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/${stage}_electrical.txt

# Area and cells
utl::redirectFileBegin $reports/${stage}_area.txt
report_design_area
utl::redirectFileEnd
report_cell_usage -verbose -file $reports/${stage}_cells.txt

# Vt mix
# Counted over logic cells, taps and fill excluded.
set counts {L 0 R 0 SL 0}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr total
  }
}
set handle [open $reports/${stage}_vt.txt w]
dict for {vt count} $counts {
  puts $handle [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set slvt_share [expr {double([dict get $counts SL]) / $total}]
puts $handle [format "SLVT share %.1f%%, at most %.1f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
if {$slvt_share > $slvt_share_max} {
  puts $handle "SLVT share over the limit"
}
close $handle

# Flop fanout
# Loads on each flop output, the limit being the specification's 24.
set handle [open $reports/${stage}_fanout.txt w]
set worst 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  set worst [expr {max($worst, $loads)}]
  if {$loads > $max_fanout} {
    puts $handle "[$inst getName] $loads"
  }
}
puts $handle "worst flop fanout $worst, limit $max_fanout"
close $handle

puts [format "%s: WNS %.1f ps, TNS %.1f ps, SLVT %.1f%%, worst flop fanout %d" $stage \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [expr {100 * $slvt_share}] $worst]

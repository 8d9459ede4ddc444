# Threshold voltage mix of the standard cells

set check_name CELL_MIX
source [file join [file dirname [info script]] common.tcl]

# Limit
# CHECK_SLVT_SHARE_MAX may tighten the settings' bar for a negative test, never loosen it.
set settings [read_settings]
if {![info exists slvt_share_max] || ![string is double -strict $slvt_share_max]} {
  fail "no slvt_share_max in $settings"
}
set limit $slvt_share_max
if {[info exists ::env(CHECK_SLVT_SHARE_MAX)]} {
  set limit $::env(CHECK_SLVT_SHARE_MAX)
  if {![string is double -strict $limit] || $limit > $slvt_share_max} {
    fail "CHECK_SLVT_SHARE_MAX=$limit, a share up to $slvt_share_max expected"
  }
}

# Synthesized netlist
# The share is held from synthesis on, since ABC already picks SLVT there. Each instance line
# of the flat netlist begins with its master, and the macros are not counted.
if {![info exists ::env(CHECK_SYNTH)] || ![file isfile $::env(CHECK_SYNTH)]} {
  fail "no synthesized netlist at [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : {CHECK_SYNTH (unset)}}]"
}
set handle [open $::env(CHECK_SYNTH)]
set synth_counts {L 0 R 0 SL 0}
set synth_unknown {}
set macros 0
while {[gets $handle line] >= 0} {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s+\($} $line -> master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr synth_counts $vt
  } elseif {[string match fakeram* $master]} {
    incr macros
  } else {
    lappend synth_unknown $master
  }
}
close $handle

# Database
set block [read_check_db]

# Counts
# Taps, fill and decaps are physical cells only, so they are left out of the share.
set counts {L 0 R 0 SL 0}
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown $name
  }
}

# Verdict
set failures {}
foreach {label source mix odd} [list "at synthesis" $::env(CHECK_SYNTH) $synth_counts $synth_unknown "in the final database" $::env(CHECK_DB) $counts $unknown] {
  set total [expr {[dict get $mix L] + [dict get $mix R] + [dict get $mix SL]}]
  puts "cell_mix: $label LVT [dict get $mix L], RVT [dict get $mix R], SLVT [dict get $mix SL] of $total standard cells in $source"
  if {[llength $odd]} {
    fail "[llength $odd] standard cells of unknown threshold voltage in $source, first [lindex $odd 0]"
  }
  if {$total == 0} {
    fail "no standard cells found in $source"
  }
  set share [expr {double([dict get $mix SL]) / $total}]
  puts [format "cell_mix: %s SLVT share %.2f%%, at most %.2f%%" $label [expr {100 * $share}] [expr {100 * $limit}]]
  if {$share > $limit} {
    lappend failures [format "SLVT share %.2f%% %s is over %.2f%%" [expr {100 * $share}] $label [expr {100 * $limit}]]
  }
}
puts "cell_mix: $macros macros left out at synthesis, $physical taps, fill and decap cells in the final database"
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "CELL_MIX PASS"

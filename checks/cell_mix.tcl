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
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts "cell_mix: LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] of $total standard cells on $::env(CHECK_DB)"
puts "cell_mix: $physical taps, fill and decap cells excluded"
if {[llength $unknown]} {
  fail "[llength $unknown] standard cells of unknown threshold voltage, first [lindex $unknown 0]"
}
if {$total == 0} {
  fail "no standard cells found"
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "cell_mix: SLVT share %.2f%%, at most %.2f%%" [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
  fail [format "SLVT share %.2f%% is over %.2f%%" [expr {100 * $share}] [expr {100 * $limit}]]
}
puts "CELL_MIX PASS"

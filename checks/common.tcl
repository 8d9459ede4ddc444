# Settings and database of the sign-off scripts; each sets check_name first

proc fail {reason} {
  puts "$::check_name FAIL: $reason"
  exit 1
}

proc read_settings {} {
  set settings [file join [file dirname [info script]] .. flow settings.tcl]
  if {[info exists ::env(CHECK_SETTINGS)]} {
    set settings $::env(CHECK_SETTINGS)
  }
  if {[catch {uplevel #0 [list source $settings]} message]} {
    fail "settings $settings not read: $message"
  }
  return $settings
}

proc read_check_db {} {
  if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    fail "no database at [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {CHECK_DB (unset)}}]"
  }
  if {[catch {read_db $::env(CHECK_DB)} message]} {
    fail "$::env(CHECK_DB) not read: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$::env(CHECK_DB) holds no block"
  }
  return $block
}

# Library setup and hold time at one SRAM input, with the constraints before and after the
# SRAMs' check derate (run record r21). Reads SRAM_DB, and SRAM_SDC_BEFORE and SRAM_SDC_AFTER;
# prints one line a constraint set and corner with the pin, the check and its library time.
# With SRAM_SPEF_SS and SRAM_SPEF_FF (the sign-off's extraction) it also prints, under the
# second set, the worst setup slack at SS and hold slack at FF over every SRAM input pin.
# Run: FLOW_HOME=... FLOW_DIR=... NUM_THREADS=4 SRAM_DB=... SRAM_SDC_BEFORE=... SRAM_SDC_AFTER=... \
#      openroad -no_init -no_splash -exit runs/r21_sram_checks.tcl
source flow/corners.tcl
read_db $::env(SRAM_DB)
if {[info exists ::env(SRAM_SPEF_SS)]} {
  read_spef -corner slow $::env(SRAM_SPEF_SS)
  read_spef -corner fast $::env(SRAM_SPEF_FF)
}

set srams {}
foreach cell [get_cells -filter "ref_name == fakeram7_256x256" *] { lappend srams [get_full_name $cell] }
set srams [lsort $srams]
if {[llength $srams] == 0} { error "no fakeram7_256x256 in $::env(SRAM_DB)" }
set pin [get_full_name [get_pins "[lindex $srams 0]/we_in"]]

# The check's own line of a full path report, "library setup time" or "library hold time"
proc library_time {pin delay corner} {
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $delay -corner $corner -format full -digits 2 \
    -group_path_count 1 -endpoint_path_count 1
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {library (setup|hold) time} $line]} {
      return [format %.2f [expr {abs([lindex [regexp -inline {\-?[0-9]+\.[0-9]+} $line] 0])}]]
    }
  }
  error "no library check line in the report to $pin ($delay, $corner)"
}

# The first set is read first: the second only adds the check derate on top of it.
foreach {label variable} {before SRAM_SDC_BEFORE after SRAM_SDC_AFTER} {
  read_sdc $::env($variable)
  set_propagated_clock [all_clocks]
  set setup [library_time $pin max slow]
  set hold [library_time $pin min fast]
  puts "sram_check $label pin $pin setup_ss $setup hold_ff $hold"
}

if {[info exists ::env(SRAM_SPEF_SS)]} {
  set inputs {}
  foreach cell [get_cells -filter "ref_name == fakeram7_256x256 || ref_name == fakeram_32x46" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![string match */clk [get_full_name $pin]]} { lappend inputs $pin }
    }
  }
  foreach {delay corner check} {max slow setup min fast hold} {
    sta::redirect_string_begin
    report_checks -to $inputs -path_delay $delay -corner $corner -format end -digits 2 \
      -group_path_count 1
    set report [sta::redirect_string_end]
    set found 0
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> endpoint slack]} {
        puts "sram_check worst $check over [llength $inputs] SRAM input pins: $slack ps at $endpoint ($corner)"
        set found 1
      }
    }
    if {!$found} { error "no endpoint line in the $check report over the SRAM inputs" }
  }
}

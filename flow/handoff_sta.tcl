# Worst slacks of one SDC on the hand-off netlist and parasitics, for the SDC comparison (OpenSTA)

source [file join [file dirname [info script]] handoff_corner.tcl]
set handoff $::env(HANDOFF)
set sdc $::env(HANDOFF_SDC)

read_verilog $handoff/fcp.v
link_design fcp
read_spef $handoff/fcp_$corner.spef

# The project SDC is read as the flow reads it after the clock tree. The hand-off SDC is read
# alone and must load without a single warning.
if {$::env(HANDOFF_SDC_KIND) eq "project"} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
if {$::env(HANDOFF_SDC_KIND) eq "project"} {
  set_propagated_clock [all_clocks]
}

set handle [open $::env(HANDOFF_RESULT) w]
puts $handle "sdc $sdc"
puts $handle "corner $corner"
puts $handle "warnings [llength [regexp -all -inline -line {^.*(Warning|Error).*$} $messages]]"
puts $handle [format "setup %.2f" [sta::worst_slack -max]]
puts $handle [format "hold %.2f" [sta::worst_slack -min]]

# Reference registers
# Every port delay counts from a register's clock pin: in the project SDC the one nearest
# the mean arrival at this corner, in the hand-off SDC the one nearest it at both corners.
# A port path's slack moves by exactly the difference of the two pins' early or late
# arrival, so both are written here for the comparison.
source /opt/signoff/sdc.tcl
set references {}
if {$::env(HANDOFF_SDC_KIND) eq "project"} {
  foreach clock {clk ring_clk} {
    set words [at_mean_arrival $clock]
    if {[lsearch $words -reference_pin] < 0} {
      error "no reference pin for $clock: $words"
    }
    lappend references [list $clock [get_full_name [lindex $words end]]]
  }
} else {
  set handle_sdc [open $sdc]
  set text [read $handle_sdc]
  close $handle_sdc
  set pattern {-clock (\S+) -reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]}
  set found [regexp -all -inline -- $pattern $text]
  if {[llength $found] / 4 != [regexp -all -- {-reference_pin} $text]} {
    error "$sdc has a -reference_pin that is not of the form '-clock CLOCK -reference_pin \[get_pins PIN\]'"
  }
  foreach {match clock braced bare} $found {
    if {[list $clock $braced$bare] ni $references} {
      lappend references [list $clock $braced$bare]
    }
  }
}

foreach reference $references {
  lassign $reference clock pin
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set arrivals {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key key_clock key_corner key_edge
      if {$key_clock eq $clock && $key_edge eq "rise"} {
        dict set arrivals $side [expr {$time * 1e12}]
      }
    }
  }
  if {[dict size $arrivals] != 2} {
    error "no rising $clock arrival at $pin"
  }
  set early [dict get $arrivals min]
  set late [dict get $arrivals max]
  set offset [expr {($early + $late) / 2 - [mean_clock_arrival $clock]}]
  puts $handle [format "reference %s %s early %.3f late %.3f offset %+.3f" $clock $pin $early $late $offset]
}
if {$::env(HANDOFF_SDC_KIND) eq "project"} {
  foreach clock {clk ring_clk} {
    puts $handle [format "mean_arrival_$clock %.1f" [mean_clock_arrival $clock]]
  }
}
close $handle

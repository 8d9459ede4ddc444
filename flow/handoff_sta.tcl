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

# The mean clock arrival at the registers, which the port budgets count from. The hand-off
# SDC names the register nearest that mean at SS, so at another corner its budgets count from
# an edge that lies off the mean by the offset given here.
if {$::env(HANDOFF_SDC_KIND) eq "project"} {
  foreach clock {clk ring_clk} {
    puts $handle [format "mean_arrival_$clock %.1f" [mean_clock_arrival $clock]]
  }
} else {
  source /opt/signoff/sdc.tcl
  set handle_sdc [open $sdc]
  set text [read $handle_sdc]
  close $handle_sdc
  set offset 0.0
  foreach {match clock pin} [regexp -all -inline {set_(?:input|output)_delay -clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    set latency [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {![dict exists $latency $clock]} {
      error "no $clock latency at $pin"
    }
    set arrival [expr {[lindex [dict values [dict get $latency $clock]] 0] * 1e12}]
    set offset [expr {max($offset, abs($arrival - [mean_clock_arrival $clock]))}]
  }
  puts $handle [format "reference_offset %.2f" $offset]
}
close $handle

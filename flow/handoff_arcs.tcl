# Block STA of every port bit at two conditions off the models' table points, for the model check (OpenSTA)

source [file join [file dirname [info script]] handoff_corner.tcl]
set handoff $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)

read_verilog $handoff/fcp.v
link_design fcp
read_sdc $handoff/work/fcp_${mode}_model.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1. The gates are held at 0
# in shift mode, as the models were written.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
}

set clock_ports [get_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [lmap clock $clock_ports {get_full_name $clock}]} {
    lappend inputs $port
  }
}

# The path's launching clock, from its tag
proc launch_clock {end} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ } [[$end path] tag] -> clock]} {
    error "no rising clock edge in the path tag [[$end path] tag]"
  }
  return $clock
}

set handle [open $::env(HANDOFF_RESULT) w]
puts $handle "# block STA of mode $mode at $corner, port delays at zero, no uncertainty (ps, fF)"

# Conditions
# Each lies between table points on every axis. The loads are set before the parasitics are
# read, since OpenSTA times a later load wrongly.
set spef $handoff/fcp_$corner.spef
foreach {condition data_slew clock_slew load} {A 30 30 6 B 100 60 20} {
  set_input_transition $data_slew $inputs
  set_input_transition $clock_slew $clock_ports
  set_load $load [all_outputs]
  read_spef $spef
  set spef $handoff/work/fcp_ports.spef
  puts $handle "condition $condition data_slew $data_slew clock_slew $clock_slew load $load"
  report_worst_slack -max
  report_worst_slack -min

  # A setup requirement is the period less the slack of a path launched at the port at its
  # clock's edge, a hold requirement the negative hold slack.
  foreach port $inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {side arc} {max setup min hold} {
        set end [lindex [find_timing_paths -${transition}_from $port -path_delay $side] 0]
        if {$end eq ""} {
          continue
        }
        set clock [launch_clock $end]
        if {[get_name [$end target_clk]] ne $clock} {
          error "$name: a $arc path from $clock to [get_name [$end target_clk]]"
        }
        set slack [expr {[$end slack] * 1e12}]
        set value [expr {$side eq "max" ? [get_property [get_clocks $clock] period] - $slack : -$slack}]
        puts $handle [format "%s %s %s %s %s %.3f" $name $clock $arc $transition $condition $value]
      }
    }
  }

  # Outputs
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach side {max min} {
        set end [lindex [find_timing_paths -${transition}_to $port -path_delay $side] 0]
        if {$end eq ""} {
          continue
        }
        set start [[[$end path] start_path] pin]
        if {[$start is_top_level_port]} {
          error "$name is reached from the input [get_full_name $start]"
        }
        puts $handle [format "%s %s %s %s %s %.3f" $name [launch_clock $end] $side $transition $condition \
          [expr {[$end data_arrival_time] * 1e12}]]
      }
    }
  }
}
close $handle

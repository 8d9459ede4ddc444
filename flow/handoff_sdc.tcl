# Hand-off SDC of one mode: the project SDC with every helper and variable resolved (OpenSTA)

set handoff $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)
set project_sdc $::env(HANDOFF_PROJECT_SDC)

# Both corners
# The sign-off helper picks the register nearest the mean clock arrival at every corner of
# its session, and the hand-off SDC names one register for SS and FF alike, so it is picked
# with both corners loaded. A register picked at SS alone can lie a few ps off the FF mean.
# The libraries are those of flow/handoff_corner.tcl, read once for each corner.
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners ss ff

# Besides the timing groups on output pins (1212), the FF release of the RVT gates has a few
# data arcs (HAxp5, XNOR2, XOR2) that the SS one lacks, and the SRAM views are read for each
# corner under one name (1111, 1140). None of these touches a clock path.
suppress_msg 1212 1111 1140
foreach corner {ss ff} {
  set process [dict get {ss SS ff FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_32x46.lib
}

# Project SDC on the hand-off netlist
# The register is picked on the netlist and parasitics that the hand-off SDC will be read
# with, since a session on the database can pick a neighbour whose arrival differs by a
# fraction of a picosecond.
read_verilog $handoff/fcp.v
link_design fcp
foreach corner {ss ff} {
  read_spef -corner $corner $handoff/fcp_$corner.spef
}
set ::clock_tree_built 1
read_sdc $project_sdc
set_propagated_clock [all_clocks]

# Statement reader
# The project SDC is read again, statement by statement, in an interpreter of its own in
# which every constraint is recorded with its arguments evaluated and every object query
# is kept as text. Comments and blank lines pass through in place.
proc sdc_word {word} {
  if {[regexp {^\[.*\]$} $word]} {
    return $word
  }
  if {![regexp {[][{}$\\;"\s]} $word]} {
    return $word
  }
  foreach element $word {
    if {[regexp {[{}\s]} $element]} {
      error "cannot write '$element' as an SDC word"
    }
  }
  return "{[join $word]}"
}

proc query_text {command args} {
  return "\[[join [concat $command [lmap word $args {sdc_word $word}]]]\]"
}

proc record_command {command args} {
  lappend ::statements [list $command [join [concat $command [lmap word $args {sdc_word $word}]]] $args]
}

# The sign-off helper returns a clock and a reference pin, which is written by name.
proc resolved_arrival {clock} {
  set words {}
  foreach word [at_mean_arrival $clock] {
    if {[regexp {_p_Pin$} $word]} {
      lappend words "\[get_pins [sdc_word [get_full_name $word]]\]"
    } elseif {[regexp {_p_[A-Za-z]+$} $word]} {
      error "at_mean_arrival returned an object that is not a pin: $word"
    } else {
      lappend words $word
    }
  }
  return $words
}

proc helper_source {file} {
  if {![string match */signoff/sdc.tcl $file]} {
    error "the project SDC sources $file, which the hand-off SDC cannot carry"
  }
}

set reader [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers current_design} {
  $reader alias $command query_text $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_clock_groups set_propagated_clock set_case_analysis set_driving_cell set_drive
                 set_input_transition set_load set_max_fanout set_max_transition set_max_capacitance
                 set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
                 set_false_path set_multicycle_path set_disable_timing} {
  $reader alias $command record_command $command
}
$reader alias source helper_source
$reader alias at_mean_arrival resolved_arrival
$reader alias mean_clock_arrival mean_clock_arrival

set handle [open $project_sdc]
set lines [split [string trimright [read $handle]] "\n"]
close $handle
set statements {}
set pending ""
foreach line $lines {
  if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend statements [list text $line]
    continue
  }
  append pending $line "\n"
  if {[info complete $pending]} {
    $reader eval $pending
    set pending ""
  }
}
if {$pending ne ""} {
  error "$project_sdc ends inside a statement"
}
interp delete $reader

# Groups without constraints
# A group that only sets Tcl variables (the grade's period) records nothing, and its comment
# would stand alone once the values are written out, so it is dropped. The title stays.
set kept {}
set group {}
foreach statement [concat $statements [list [list text ""]]] {
  lappend group $statement
  if {$statement ne [list text ""]} {
    continue
  }
  if {[llength $kept] == 0 || [llength [lsearch -all -index 0 -not $group text]] || [llength $group] == 1} {
    lappend kept {*}$group
  }
  set group {}
}
set statements [lrange $kept 0 end-1]

# Clock tree
# The propagated clocks follow the clock group, which ends at the first blank line after it.
set clock_tree [list \
  [list text "# Clock tree"] \
  [list text "# The trees are built, so clock latency is propagated."] \
  [list set_propagated_clock "set_propagated_clock \[all_clocks\]"] \
  [list text ""]]
set clocks_seen 0
set index 0
foreach statement $statements {
  if {[lindex $statement 0] eq "create_clock"} {
    set clocks_seen 1
  } elseif {$clocks_seen && $statement eq [list text ""]} {
    set statements [linsert $statements [expr {$index + 1}] {*}$clock_tree]
    break
  }
  incr index
}
if {!$clocks_seen || $index == [llength $statements]} {
  error "$project_sdc has no clock group followed by a blank line"
}

# Files
# The models are characterized from the same constraints with every port delay at zero from
# its clock's edge at the port, and without uncertainty, driving cells and loads: the
# characterization sets its own slews and loads at the ports, and the parent adds its own
# uncertainty.
proc model_text {command text words} {
  if {$command in {set_driving_cell set_load set_clock_uncertainty}} {
    return ""
  }
  if {$command ni {set_input_delay set_output_delay}} {
    return $text
  }
  set kept {}
  set positional 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-reference_pin"} {
      incr index
    } elseif {$word eq "-clock"} {
      incr index
      lappend kept $word [lindex $words $index]
    } elseif {[string match -* $word]} {
      lappend kept $word
    } elseif {$positional == 0} {
      incr positional
      lappend kept 0
    } else {
      lappend kept $word
    }
  }
  return [join [concat $command [lmap word $kept {sdc_word $word}]]]
}

proc write_sdc_text {file statements model} {
  set handle [open $file w]
  puts $handle "# Generated by make handoff (flow/handoff_sdc.tcl) from $::project_sdc"
  set blank 0
  foreach statement $statements {
    lassign $statement command text words
    if {$model && $command ne "text"} {
      set text [model_text $command $text $words]
      if {$text eq ""} {
        continue
      }
    }
    if {$text eq "" && $blank} {
      continue
    }
    set blank [expr {$text eq ""}]
    puts $handle $text
  }
  close $handle
}

write_sdc_text $handoff/fcp_$mode.sdc $statements 0
write_sdc_text $handoff/work/fcp_${mode}_model.sdc $statements 1
puts "sdc: [llength [lsearch -all -index 0 -not $statements text]] constraints written to fcp_$mode.sdc"

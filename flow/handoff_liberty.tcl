# Hand-off timing models of one mode at one corner: block STA with the sign-off derates,
# tabulated against the slews and loads at the ports

source [file join [file dirname [info script]] handoff_corner.tcl]
set handoff $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)
set_thread_count $::env(NUM_THREADS)

# Table axes (ps, fF)
# Data slews and output loads are stepped together, since no input reaches an output. The
# references are the points at which the other axis is swept.
set clock_slews {5 10 20 40 80 160}
set data_slews {2.5 5 10 20 40 60 80 120 160 320}
set loads {0.5 1 2 4 8 16 24 32 48 64}
set reference_clock_slew 20
set reference_step 4

# Every arc is moved by this much to the pessimistic side, which covers the error of linear
# interpolation between the table points (see the integration notes, section Timing models).
set guard 2.0

# Only this corner's libraries are loaded. With both corners in one session, the fast model
# took the slow corner's clock-to-output.
read_db $::env(HANDOFF_SOURCE)/6_final.odb
read_sdc $handoff/work/fcp_${mode}_model.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode every
# gated register would be unclocked and missing from the model. The gates' SE pins are held
# at 0 for the model alone, which lets the clocks through as sign-off sees them.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
}

# Ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set clock_ports [get_ports $clock_ports]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [lmap clock $clock_ports {get_full_name $clock}]} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# OpenSTA times a load that is set after the parasitics wrongly until they are read again, so
# the port nets' parasitics are read again after every change of the load.
set_input_transition $reference_clock_slew $clock_ports
set_input_transition [lindex $data_slews 0] $inputs
set_load [lindex $loads 0] $outputs
read_spef $handoff/fcp_$corner.spef

# Paths at a port by clock: {clock transition min|max} -> the earliest or latest arrival (ps).
# Every register in the block is clocked on the rising edge, and the arcs are written so.
proc port_arrivals {port} {
  set arrivals {}
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ [v^](?:min|max) unclocked } [$path tag]]} {
          continue
        }
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]} {
          error "[get_full_name $port]: unread path tag [$path tag]"
        }
        if {$edge ne "^"} {
          error "[get_full_name $port]: a path from the falling edge of $clock"
        }
        set time [expr {[$path arrival] * 1e12}]
        set key [list $clock $transition $side]
        if {![dict exists $arrivals $key] || ($side eq "max" ? $time > [dict get $arrivals $key] : $time < [dict get $arrivals $key])} {
          dict set arrivals $key $time
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

proc port_clock {port} {
  set clocks [lsort -unique [lmap key [dict keys [port_arrivals $port]] {lindex $key 0}]]
  if {[llength $clocks] > 1} {
    error "[get_full_name $port] is launched by more than one clock ($clocks)"
  }
  return [lindex $clocks 0]
}

# Earliest and latest clock arrival at the block's registers and SRAMs
proc tree_arrivals {clock} {
  set pins [concat [all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]]
  set earliest ""
  set latest ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \^(?:min|max) (\S+) \^ } [$path tag] -> name] && $name eq $clock} {
          set time [expr {[$path arrival] * 1e12}]
          if {$side eq "min" && ($earliest eq "" || $time < $earliest)} {
            set earliest $time
          }
          if {$side eq "max" && ($latest eq "" || $time > $latest)} {
            set latest $time
          }
        }
      }
      $paths finish
    }
  }
  if {$earliest eq ""} {
    error "$clock reaches no register"
  }
  return [list $earliest $latest]
}

# Figures of one timing state: {port clock arc transition} -> ps. Each input is launched
# at its clock's edge at the port, so a setup requirement is the period less the slack, and
# a hold requirement the negative hold slack.
proc port_figures {} {
  global inputs outputs clocks_of
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  if {![info exists clocks_of]} {
    foreach port $inputs {
      dict set clocks_of [get_full_name $port] [port_clock $port]
    }
  }
  set figures {}
  foreach port $inputs {
    set name [get_full_name $port]
    set clock [dict get $clocks_of $name]
    if {$clock eq ""} {
      continue
    }
    set period [get_property [get_clocks $clock] period]
    set pin [sta::get_port_pin $port]
    foreach transition {rise fall} {
      set setup [get_property $pin slack_max_$transition]
      if {$setup ne "INF"} {
        dict set figures [list $name $clock setup $transition] [expr {$period - $setup}]
      }
      set hold [get_property $pin slack_min_$transition]
      if {$hold ne "INF"} {
        dict set figures [list $name $clock hold $transition] [expr {-$hold}]
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    dict for {key time} [port_arrivals $port] {
      lassign $key clock transition side
      dict set figures [list $name $clock $side $transition] $time
      dict set figures [list $name $clock ${side}_slew $transition] [get_property $pin slew_${side}_$transition]
    }
  }
  return $figures
}

# Characterization
# The clock slew acts on the clock trees alone, and the data slew and the output load on the
# port nets alone, so their effects add. Each axis is swept with the other at its reference,
# and the tables hold the sums. On the release 1.0 database a sweep of the full grid
# differed from the sums by at most 0.002 ps.
set by_step {}
foreach load $loads data_slew $data_slews {
  set_load $load $outputs
  set_input_transition $data_slew $inputs
  read_spef $handoff/work/fcp_ports.spef
  lappend by_step [port_figures]
  puts "liberty: load $load fF and data slew $data_slew ps done"
}
set_load [lindex $loads $reference_step] $outputs
set_input_transition [lindex $data_slews $reference_step] $inputs
read_spef $handoff/work/fcp_ports.spef
set by_clock {}
set trees {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  lappend by_clock [port_figures]
  foreach clock [all_clocks] {
    dict lappend trees [get_property [lindex [get_property $clock sources] 0] full_name] [tree_arrivals [get_name $clock]]
  }
  puts "liberty: clock slew $clock_slew ps done"
}

# Values by clock slew first and by data slew or load second
set reference [lindex $by_step $reference_step]
set values {}
dict for {key figure} $reference {
  foreach clock_figures $by_clock {
    foreach step_figures $by_step {
      dict lappend values $key [expr {[dict get $step_figures $key] + [dict get $clock_figures $key] - $figure}]
    }
  }
}

# Pin capacitance
# A driver in the parent sees an effective load between the near capacitance of the net's
# pi model and the net's whole capacitance, since the net's resistance shields the rest.
# The late model gives each input the whole capacitance and the early one the near part,
# so the driver's delay comes out late enough for setup and early enough for hold.
set capacitances {}
foreach port [concat $clock_ports $inputs] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set near {}
  foreach transition {rise fall} {
    lappend near [lindex [sta::find_pi_elmore $pin $transition min] 0]
  }
  dict set capacitances $name max [expr {[[get_nets $name] capacitance [sta::cmd_scene] max] * 1e15}]
  dict set capacitances $name min [expr {[tcl::mathfunc::min {*}$near] * 1e15}]
}

# Library text
# The header follows the kit's library of this corner.
set kit [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${process}_nldm_*.lib*]] 0]
set handle [open $kit]
if {[string match *.gz $kit]} {
  zlib push gunzip $handle
}
set kit_header [read $handle 20000]
close $handle
set header {}
foreach attribute {nom_process nom_temperature nom_voltage input_threshold_pct_rise input_threshold_pct_fall
                   output_threshold_pct_rise output_threshold_pct_fall slew_lower_threshold_pct_rise
                   slew_lower_threshold_pct_fall slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall
                   slew_derate_from_library} {
  if {![regexp "\\n\\s*$attribute\\s*:\\s*(\[0-9.\]+)\\s*;" $kit_header -> value]} {
    error "$kit: no $attribute"
  }
  dict set header $attribute $value
}

# The tool gives no area; the parent places the whole outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_area [format %.3f [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2}]]

proc axis {numbers} {
  return "\"[join $numbers ", "]\""
}

# Rows of a table. The values are stored by clock slew first and by data slew or load second.
proc table_rows {numbers columns transpose offset} {
  set count [expr {[llength $numbers] / $columns}]
  set rows [lrepeat [expr {$transpose ? $columns : $count}] {}]
  for {set index 0} {$index < $count} {incr index} {
    for {set column 0} {$column < $columns} {incr column} {
      set value [format %.3f [expr {[lindex $numbers [expr {$index * $columns + $column}]] + $offset}]]
      set row [expr {$transpose ? $column : $index}]
      lset rows $row [linsert [lindex $rows $row] end $value]
    }
  }
  return [join [lmap row $rows {axis $row}] ", "]
}

proc timing_groups {name direction side} {
  global values loads guard
  set lines {}
  set arcs {}
  dict for {key numbers} $values {
    if {[lindex $key 0] eq $name} {
      dict set arcs [lrange $key 1 2] 1
    }
  }
  set checks [expr {$direction eq "input" ? {setup setup_rising hold hold_rising} : [list $side rising_edge]}]
  foreach {arc type} $checks {
    foreach entry [lsort [dict keys $arcs]] {
      lassign $entry clock entry_arc
      if {$entry_arc ne $arc} {
        continue
      }
      lappend lines "timing() \{" "  related_pin : \"$clock\";" "  timing_type : $type;"
      foreach transition {rise fall} {
        if {$direction eq "input"} {
          set numbers [dict get $values [list $name $clock $arc $transition]]
          lappend lines "  ${transition}_constraint(constraint) \{" \
            "    values([table_rows $numbers [llength $loads] 1 $guard]);" "  \}"
        } else {
          set offset [expr {$side eq "max" ? $guard : -$guard}]
          set delays [dict get $values [list $name $clock $side $transition]]
          set slews [dict get $values [list $name $clock ${side}_slew $transition]]
          lappend lines "  cell_$transition\(delay) \{" \
            "    values([table_rows $delays [llength $loads] 0 $offset]);" "  \}" \
            "  ${transition}_transition(delay) \{" \
            "    values([table_rows $slews [llength $loads] 0 0]);" "  \}"
        }
      }
      lappend lines "\}"
    }
  }
  return $lines
}

proc pin_lines {port side} {
  global trees capacitances
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set lines [list "pin(\"$name\") \{" "  direction : $direction;"]
  if {$direction eq "input"} {
    lappend lines "  capacitance : [format %.4f [dict get $capacitances $name $side]];"
  }
  if {[dict exists $trees $name]} {
    lappend lines "  clock : true;"
    foreach {type index} {min_clock_tree_path 0 max_clock_tree_path 1} {
      set numbers [lmap pair [dict get $trees $name] {format %.3f [lindex $pair $index]}]
      lappend lines "  timing() \{" "    timing_type : $type;" "    cell_rise(tree) \{" \
        "      values([axis $numbers]);" "    \}" "  \}"
    }
  }
  foreach line [timing_groups $name $direction $side] {
    lappend lines "  $line"
  }
  lappend lines "\}"
  return $lines
}

proc indent {depth lines} {
  set space [string repeat " " $depth]
  return [join [lmap line $lines {string cat $space $line}] "\n"]
}

proc library_text {library side} {
  global header clock_slews data_slews loads die_area mode
  set arcs [expr {$side eq "max" ? "latest" : "earliest"}]
  set lines [list "/* Generated by make handoff (flow/handoff_liberty.tcl) from the final database, mode $mode, $arcs output arcs */" \
    "library ($library) \{" \
    "  delay_model : table_lookup;" \
    "  time_unit : \"1ps\";" \
    "  voltage_unit : \"1V\";" \
    "  current_unit : \"1mA\";" \
    "  pulling_resistance_unit : \"1kohm\";" \
    "  leakage_power_unit : \"1pW\";" \
    "  capacitive_load_unit(1, ff);"]
  dict for {attribute value} $header {
    lappend lines "  $attribute : $value;"
  }
  lappend lines "  voltage_map(VDD, [dict get $header nom_voltage]);" "  voltage_map(VSS, 0);" \
    "  lu_table_template(constraint) \{" \
    "    variable_1 : constrained_pin_transition;" \
    "    variable_2 : related_pin_transition;" \
    "    index_1([axis $data_slews]);" \
    "    index_2([axis $clock_slews]);" \
    "  \}" \
    "  lu_table_template(delay) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1([axis $clock_slews]);" \
    "    index_2([axis $loads]);" \
    "  \}" \
    "  lu_table_template(tree) \{" \
    "    variable_1 : input_net_transition;" \
    "    index_1([axis $clock_slews]);" \
    "  \}"

  # Ports by name, bus bits by bus
  set scalars {}
  set buses {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict set buses $bus $bit $port
    } else {
      dict set scalars $name $port
    }
  }
  foreach bus [lsort [dict keys $buses]] {
    set width [dict size [dict get $buses $bus]]
    if {[tcl::mathfunc::max {*}[dict keys [dict get $buses $bus]]] != $width - 1} {
      error "bus $bus does not run from bit 0 to bit [expr {$width - 1}]"
    }
    lappend lines "  type (\"$bus\") \{" "    base_type : array;" "    data_type : bit;" "    bit_width : $width;" \
      "    bit_from : [expr {$width - 1}];" "    bit_to : 0;" "    downto : true;" "  \}"
  }
  lappend lines "  cell (\"fcp\") \{" "    area : $die_area;" "    is_macro_cell : true;" \
    "    pg_pin(\"VDD\") \{" "      pg_type : primary_power;" "      voltage_name : \"VDD\";" "    \}" \
    "    pg_pin(\"VSS\") \{" "      pg_type : primary_ground;" "      voltage_name : \"VSS\";" "    \}"
  set text [join $lines "\n"]
  foreach name [lsort [dict keys $scalars]] {
    append text "\n" [indent 4 [pin_lines [dict get $scalars $name] $side]]
  }
  foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set direction [get_property [lindex [dict values $bits] 0] direction]
    append text "\n" [indent 4 [list "bus(\"$bus\") \{" "  bus_type : $bus;" "  direction : $direction;"]]
    foreach bit [lsort -integer [dict keys $bits]] {
      append text "\n" [indent 6 [pin_lines [dict get $bits $bit] $side]]
    }
    append text "\n    \}"
  }
  append text "\n  \}\n\}\n"
  return $text
}

set library [expr {$mode eq "func" ? "fcp_$corner" : "fcp_${mode}_$corner"}]
foreach {name side} [list $library max ${library}_early min] {
  set handle [open $handoff/$name.lib w]
  puts -nonewline $handle [library_text $name $side]
  close $handle
}
puts "liberty: $library.lib and ${library}_early.lib written, [llength $inputs] inputs and [llength $outputs] outputs"

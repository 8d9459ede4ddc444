# Clock tree figures of the final database at SS, FF and TT, one corner a session, and the hold buffers of each stage

set check_name CLOCK_TREE
source [file join [file dirname [info script]] common.tcl]

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc stats {values} {
  if {[llength $values] == 0} {
    fail "no values for a figure"
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# An upper bar in ps, which its variable may tighten for a negative test, never loosen
proc upper_bar {name target} {
  if {![info exists ::env($name)]} {
    return $target
  }
  set value $::env($name)
  if {![string is double -strict $value] || $value > $target} {
    fail "$name=$value, a figure in ps up to $target expected"
  }
  return $value
}

# The console copy goes out a line at a time, since the tool's log garbles long writes.
proc write_report {lines} {
  set channel [open $::env(CHECK_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts $line
  }
}

# Targets of mode func (ps)
# The clock-pin slew bar at TT leaves 10% of the sign-off limit of 60 ps. Port registers must
# lie within 5% of the clk period of the register mean, as sign-off holds them, less 4 ps that
# the tree keeps as its margin.
set spread_max [upper_bar CHECK_CLOCK_SPREAD_MAX 60]
set lead_max [upper_bar CHECK_SRAM_LEAD_MAX 40]
set slew_limit 60
set slew_max [upper_bar CHECK_CLOCK_PIN_SLEW_MAX 54]
set tree_slew_max [upper_bar CHECK_TREE_SLEW_MAX 90]
set port_share 0.05
set port_spare 4.0

# Listed figures
# A target that the grade lists as missed (README, table of targets, and the clock_tree row of
# signoff/pending) is held to the figure given for it there. A figure past it, to the 0.1 ps
# that the figures are given in, fails as past listed, which checks/own.sh does not take as
# pending. The grade lists none of these three as missed, so each listed figure equals its
# target. Each variable may tighten its figure for a negative test, never loosen it.
set spread_listed [upper_bar CHECK_LISTED_SPREAD 60]
set lead_listed [upper_bar CHECK_LISTED_SRAM_LEAD 40]
set tree_slew_listed [upper_bar CHECK_LISTED_TREE_SLEW 90]

# Stage databases
# CHECK_STAGE_DBS lists the databases of the stages in flow order, each named by its file.
set stage_databases {}
if {[info exists ::env(CHECK_STAGE_DBS)]} {
  foreach path $::env(CHECK_STAGE_DBS) {
    if {![file isfile $path]} {
      fail "stage database $path not found"
    }
    lappend stage_databases $path
  }
  if {[llength $stage_databases] == 0} {
    fail "CHECK_STAGE_DBS names no database"
  }
}

# Sessions
# Without CHECK_SESSION the script runs itself once for each corner, so that every session holds
# exactly one corner's libraries and parasitics, as sign-off times them, and once for the hold
# buffers of the stages. It then judges the figures of all of them.
if {![info exists ::env(CHECK_SESSION)]} {
  required_env CHECK_DB
  set report [required_env CHECK_REPORT]
  file mkdir [file dirname $report]
  set text {}
  set figures {}
  set places {}
  foreach session {slow fast typical stages} {
    set part $report.$session
    file delete $part
    set ::env(CHECK_SESSION) $session
    set ::env(CHECK_REPORT) $part
    set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads 2 -exit [info script] >& $part.log}]
    unset ::env(CHECK_SESSION)
    set ::env(CHECK_REPORT) $report
    if {$status || ![file isfile $part]} {
      set channel [open $part.log]
      set last [lindex [split [string trim [read $channel]] \n] end]
      close $channel
      fail "$session session failed, log in $part.log: $last"
    }
    file delete $part.log
    set channel [open $part]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    file delete $part
    foreach line $lines {
      if {![regexp {^(figure|where) } $line]} {
        lappend text $line
      } elseif {[regexp {^figure (\S+) (\S+)$} $line -> key value] && [string is double -strict $value]} {
        dict set figures $session.$key $value
      } elseif {[regexp {^where (\S+) (\S+)$} $line -> key place]} {
        dict set places $session.$key $place
      } else {
        fail "unparsed figure in the $session session: $line"
      }
    }
    lappend text ""
  }
  foreach key {slow.clk_register_spread_ps slow.clk_period_ps slow.tree_slew_ps fast.clk_period_ps typical.clock_pin_slew_ps
               stages.hold_buffers} {
    if {![dict exists $figures $key]} {
      fail "no figure $key"
    }
  }
  set misses {}
  set rows {}
  set details {}

  # Register latency spread
  set spread [dict get $figures slow.clk_register_spread_ps]
  set state met
  if {$spread > $spread_max} {
    set state missed
    lappend misses [format "register latency spread %.1f ps over %s ps at SS" $spread $spread_max]
  }
  lappend rows [list "clk register latency spread, SS" [format "%.1f ps" $spread] "at most $spread_max ps" $state]
  set past {}
  if {[format %.1f $spread] > $spread_listed} {
    lappend past [format "register latency spread %.1f ps past the listed %s ps" $spread $spread_listed]
  }

  # SRAM clock lead
  # Every SRAM clock pin must arrive ahead of the mean of the registers that feed it, at both
  # corners, and at SS by no more than the lead bar. CHECK_SRAM_LEAD_MIN may raise the lower
  # bar from 0 ps for a negative test.
  set lead_min 0.0
  if {[info exists ::env(CHECK_SRAM_LEAD_MIN)]} {
    set lead_min $::env(CHECK_SRAM_LEAD_MIN)
    if {![string is double -strict $lead_min] || $lead_min < 0.0} {
      fail "CHECK_SRAM_LEAD_MIN=$lead_min, a lead of 0 ps or more expected"
    }
  }
  set behind {}
  set ahead {}
  foreach corner {slow fast} {
    set leads {}
    dict for {key value} $figures {
      if {![regexp "^$corner\\.lead_ps\\.(.+)\$" $key -> macro]} {
        continue
      }
      lappend leads $value
      if {$value <= $lead_min} {
        lappend behind [format "%s at %s %.1f ps" $macro $corner $value]
      }
      if {$corner eq "slow" && $value > $lead_max} {
        lappend ahead [list $macro $value]
      }
    }
    if {[llength $leads] == 0} {
      fail "no SRAM clock lead figures from the $corner session"
    }
    set leads [lsort -real $leads]
    if {$corner eq "slow" && [format %.1f [lindex $leads end]] > $lead_listed} {
      lappend past [format "SRAM clock lead %.1f ps at SS past the listed %s ps" [lindex $leads end] $lead_listed]
    }
    set range [format "%.1f to %.1f ps" [lindex $leads 0] [lindex $leads end]]
    set state [expr {[lindex $leads 0] > $lead_min ? "met" : "missed"}]
    if {$corner eq "slow"} {
      if {[lindex $leads end] > $lead_max} {
        set state missed
      }
      lappend rows [list "SRAM clock lead on feeding registers, SS" $range "more than $lead_min, at most $lead_max ps" $state]
    } else {
      lappend rows [list "SRAM clock lead on feeding registers, FF" $range "more than $lead_min ps" $state]
    }
  }
  if {[llength $behind]} {
    lappend misses "SRAM clock pins not ahead of their feeding registers by more than $lead_min ps in [llength $behind] cases, first [lindex $behind 0]"
    lappend details "SRAM clock pins not ahead of their feeding registers by more than $lead_min ps: [join $behind {, }]"
  }
  if {[llength $ahead]} {
    set ahead [lsort -real -decreasing -index 1 $ahead]
    lappend misses [format "SRAM clock pins ahead of their feeding registers by more than %s ps at SS in %d cases, most %s %.1f ps" \
      $lead_max [llength $ahead] {*}[lindex $ahead 0]]
    lappend details "SRAM clock pins ahead of their feeding registers by more than $lead_max ps at SS: [join [lmap entry $ahead {format "%s %.1f ps" {*}$entry}] {, }]"
  }

  # Clock-pin slew
  set slew [dict get $figures typical.clock_pin_slew_ps]
  set slew_pin [dict get $places typical.clock_pin_slew_ps]
  set state met
  if {$slew > $slew_max} {
    set state missed
    lappend misses [format "clock-pin slew %.1f ps over %s ps at TT, at %s" $slew $slew_max $slew_pin]
  }
  lappend rows [list "register and SRAM clock-pin slew, TT" [format "%.1f ps" $slew] "at most $slew_max ps" $state]

  # Slew at every pin of the trees
  set tree_slew [dict get $figures slow.tree_slew_ps]
  set state met
  if {$tree_slew > $tree_slew_max} {
    set state missed
    lappend misses [format "clock-tree slew %.1f ps at SS at %s, %d pins over %s ps" $tree_slew \
      [dict get $places slow.tree_slew_ps] [dict get $figures slow.tree_pins_over_tree_bar] $tree_slew_max]
  }
  lappend rows [list "slew at every pin of the trees, SS" [format "%.1f ps" $tree_slew] "at most $tree_slew_max ps" $state]
  if {[format %.1f $tree_slew] > $tree_slew_listed} {
    lappend past [format "clock-tree slew %.1f ps at SS past the listed %s ps" $tree_slew $tree_slew_listed]
  }

  # Port registers
  # CHECK_PORT_OFFSET_MAX may tighten the bar for a negative test, never loosen it.
  set period [dict get $figures slow.clk_period_ps]
  set port_max [expr {$port_share * $period - $port_spare}]
  if {[info exists ::env(CHECK_PORT_OFFSET_MAX)]} {
    if {![string is double -strict $::env(CHECK_PORT_OFFSET_MAX)] || $::env(CHECK_PORT_OFFSET_MAX) > $port_max} {
      fail "CHECK_PORT_OFFSET_MAX=$::env(CHECK_PORT_OFFSET_MAX), a figure in ps up to $port_max expected"
    }
    set port_max $::env(CHECK_PORT_OFFSET_MAX)
  }
  foreach corner {slow fast} process {SS FF} {
    if {[dict get $figures $corner.clk_period_ps] != $period} {
      fail "the clk period differs between the slow and the $corner session"
    }
    set state met
    set worst {}
    foreach side {input output} {
      if {![dict exists $figures $corner.port_offset_ps.$side]} {
        fail "no port register figure for the ${side}s from the $corner session"
      }
      set offset [dict get $figures $corner.port_offset_ps.$side]
      lappend worst [format "%s %.1f ps" $side $offset]
      if {$offset > $port_max} {
        set state missed
        lappend misses [format "port register %s %.1f ps off the register mean at %s, over %.2f ps" \
          [dict get $places $corner.port_offset_ps.$side] $offset $process $port_max]
      }
    }
    lappend rows [list "port registers off the register mean, $process" [join $worst ", "] \
      [format "at most %.2f ps (%g%% of %g ps less %g)" $port_max [expr {100 * $port_share}] $period $port_spare] $state]
  }

  lappend text "== targets, mode func"
  foreach row $rows {
    lappend text [format "%-42s %-30s %-40s %s" {*}$row]
  }
  lappend text {*}$details
  write_report [list "Clock tree figures of $::env(CHECK_DB), generated by checks/clock_tree.tcl" "" {*}$text]
  if {[llength $past]} {
    puts "CLOCK_TREE FAIL: PAST LISTED [join [concat $past $misses] {; }]"
    exit 1
  }
  if {[llength $misses]} {
    fail [join $misses {; }]
  }
  puts "CLOCK_TREE PASS"
  exit 0
}
set session $::env(CHECK_SESSION)

# Hold buffers by stage
# Hold buffers are named hold<n>. Each database is read on its own, without libraries, and a
# stage's row counts the names that are new since the stage before.
if {$session eq "stages"} {
  proc hold_buffers {path} {
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
      fail "$path not read: $message"
    }
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
      fail "$path holds no block"
    }
    set numbers {}
    foreach inst [[$chip getBlock] getInsts] {
      if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
        dict set numbers $number 1
      }
    }
    odb::dbDatabase_destroy $database
    return $numbers
  }

  set final [hold_buffers [required_env CHECK_DB]]
  set lines [list "== hold buffers"]
  if {[llength $stage_databases]} {
    lappend lines "stage (hold buffers added since the stage before, removed, in the database):"
    set previous {}
    foreach path [concat $stage_databases [list $::env(CHECK_DB)]] {
      set stage [file rootname [file tail $path]]
      if {$path eq $::env(CHECK_DB)} {
        set present $final
      } else {
        set present [hold_buffers $path]
      }
      set added 0
      foreach number [dict keys $present] {
        if {![dict exists $previous $number]} {
          incr added
        }
      }
      set removed 0
      foreach number [dict keys $previous] {
        if {![dict exists $present $number]} {
          incr removed
        }
      }
      lappend lines [format "  %-12s %5d %5d %5d" $stage $added $removed [dict size $present]]
      lappend lines "figure hold_buffers_added.$stage $added"
      set previous $present
    }
  } else {
    # Each repair session has so far taken one unbroken range of numbers above the last one, so
    # the runs below are, in order, the clock tree stage, global routing and the ECO. The names
    # tell no more than that.
    set runs {}
    foreach number [lsort -integer [dict keys $final]] {
      if {[llength $runs] && $number == [lindex $runs end 1] + 1} {
        lset runs end 1 $number
        lset runs end 2 [expr {[lindex $runs end 2] + 1}]
      } else {
        lappend runs [list $number $number 1]
      }
    }
    lappend lines "CHECK_STAGE_DBS is not set, so the stages are guessed from runs of names in the final database."
    lappend lines "hold buffers: [dict size $final], by run of names: [join [lmap run $runs {format "hold%d to hold%d (%d)" {*}$run}] {, }]"
  }
  lappend lines "hold buffers in the final database: [dict size $final]"
  lappend lines "figure hold_buffers [dict size $final]"
  write_report $lines
  exit 0
}

# Libraries of one corner
if {![dict exists {slow SS fast FF typical TT} $session]} {
  fail "unknown session $session"
}
set process [dict get {slow SS fast FF typical TT} $session]
set platform [required_env FLOW_HOME]/platforms/asap7
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # Same view as the flow reads, the older of the two fast RVT releases.
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
    if {[llength $files] == 0} {
      fail "no $group $vt library at $process"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib

# Database, constraints and parasitics
set block [read_check_db]
set sdc [file rootname $::env(CHECK_DB)].sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc not read: $message"
}
# CHECK_SPEF=placement estimates the wires as the clock tree stage does, for a database
# before routing.
set spef [required_env CHECK_SPEF]
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
  read_settings
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} elseif {![file isfile $spef] || [catch {read_spef $spef} message]} {
  fail "parasitics $spef not read"
}

# Clock networks
# Each clock port's net is followed through buffers, inverters and clock gates. A sink takes
# the nearest gate above it as its group and counts the gates on its way, and keeps its net,
# from which the driver of each net leads back to the port.
set sinks {}
set gates {}
set other_pins {}
set tree_pins {}
set net_driver {}
set driver_input {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port not found"
  }
  dict set net_driver [[$bterm getNet] getName] [list port $port]
  set queue [list [list [$bterm getNet] 0 ungated]]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level group
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      set name [$inst getName]
      if {[$master isBlock]} {
        dict set sinks $name/$pin [list $port sram $level $group [$net getName]]
      } elseif {[regexp {^(DFF|SDF)} $master_name] && $pin eq "CLK"} {
        dict set sinks $name/$pin [list $port register $level $group [$net getName]]
      } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
        dict set gates $name [list $port [expr {$level + 1}]]
        set output [[$inst findITerm GCLK] getNet]
        lappend tree_pins $name/CLK $name/GCLK
        dict set driver_input $name [$net getName]
        if {$output ne "NULL"} {
          dict set net_driver [$output getName] [list $name $master_name CLK GCLK]
        }
        lappend queue [list $output [expr {$level + 1}] $name]
      } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master_name]} {
        set output [[$inst findITerm Y] getNet]
        lappend tree_pins $name/$pin $name/Y
        dict set driver_input $name [$net getName]
        if {$output ne "NULL"} {
          dict set net_driver [$output getName] [list $name $master_name $pin Y]
        }
        lappend queue [list $output $level $group]
      } else {
        lappend other_pins $name/$pin
      }
    }
  }
}

# The database escapes brackets in names and the timer does not, so a database name matches
# exactly its own pin.
proc timer_pin {database_pin} {
  set pin [get_pins $database_pin]
  if {[llength $pin] != 1} {
    fail "clock pin $database_pin not found by the timer"
  }
  return $pin
}

# The larger of the rising and falling slews
proc pin_slew {pin} {
  set values {}
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      fail "no slew at [get_full_name $pin]"
    }
    lappend values $value
  }
  return [tcl::mathfunc::max {*}$values]
}

# Arrivals
# A pin's latency is its rising arrival midway between the early and the late one, so the
# derates cancel. Path skews below take the early and late arrivals as the timer does.
set lines {}
lappend lines "== $process, mode func, parasitics [file tail $spef]"
lappend lines "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 2] ps, worst hold slack [sta::format_time [sta::worst_slack_cmd min] 2] ps"
# Pins are keyed by the timer's names from here on.
set arrival {}
set early {}
set late {}
set slew {}
set database_sinks $sinks
set sinks {}
dict for {database_pin entry} $database_sinks {
  set sta_pin [timer_pin $database_pin]
  set pin [get_full_name $sta_pin]
  dict set sinks $pin $entry
  set late_value [get_property $sta_pin arrival_max_rise]
  set early_value [get_property $sta_pin arrival_min_rise]
  if {![string is double -strict $late_value] || ![string is double -strict $early_value]} {
    fail "no clock arrival at $pin"
  }
  dict set late $pin $late_value
  dict set early $pin $early_value
  dict set arrival $pin [expr {($late_value + $early_value) / 2}]
  dict set slew $pin [pin_slew $sta_pin]
}

# Clock slews
# The clock pins of registers and SRAMs carry the bar at TT. Every pin of the tree, with the
# buffers' and the gates' pins, is counted against the bar and the limit.
set slew_lines {}
set worst_pin ""
set worst -1.0
dict for {pin value} $slew {
  if {$value > $worst} {
    set worst $value
    set worst_pin $pin
  }
}
lappend slew_lines [format "clock-pin slew over %d register and SRAM clock pins: worst %.1f ps at %s" [dict size $slew] $worst $worst_pin]
lappend slew_lines "figure clock_pin_slew_ps [format %.2f $worst]"
lappend slew_lines "where clock_pin_slew_ps $worst_pin"
set tree_slew $slew
foreach database_pin [concat $tree_pins $other_pins] {
  set sta_pin [timer_pin $database_pin]
  dict set tree_slew [get_full_name $sta_pin] [pin_slew $sta_pin]
}
set over_bar 0
set over_limit 0
set over_tree_bar {}
dict for {pin value} $tree_slew {
  if {$value > $worst} {
    set worst $value
    set worst_pin $pin
  }
  if {$value > $slew_max} {
    incr over_bar
  }
  if {$value > $slew_limit} {
    incr over_limit
  }
  if {$value > $tree_slew_max} {
    lappend over_tree_bar [list $pin $value]
  }
}
lappend slew_lines [format "clock-tree slew over %d pins of buffers, gates and sinks: worst %.1f ps at %s, %d pins over %s ps, %d over %s ps, %d over %s ps" \
  [dict size $tree_slew] $worst $worst_pin $over_bar $slew_max $over_limit $slew_limit [llength $over_tree_bar] $tree_slew_max]
foreach entry [lrange [lsort -real -decreasing -index 1 $over_tree_bar] 0 9] {
  lappend slew_lines [format "  over %s ps: %-56s %6.1f ps" $tree_slew_max {*}$entry]
}
lappend slew_lines "figure tree_slew_ps [format %.2f $worst]"
lappend slew_lines "where tree_slew_ps $worst_pin"
lappend slew_lines "figure tree_pins_over_bar $over_bar"
lappend slew_lines "figure tree_pins_over_limit $over_limit"
lappend slew_lines "figure tree_pins_over_tree_bar [llength $over_tree_bar]"

# The typical session reads the slews only.
if {$process eq "TT"} {
  write_report [concat $lines $slew_lines]
  exit 0
}

# Insertion delay
set register_mean {}
foreach port {clk ring_clk} {
  foreach kind {register sram} {
    set values {}
    dict for {pin entry} $sinks {
      if {[lindex $entry 0] eq $port && [lindex $entry 1] eq $kind} {
        lappend values [dict get $arrival $pin]
      }
    }
    if {[llength $values] == 0} {
      if {$kind eq "register"} {
        fail "no register clock pins on $port"
      }
      continue
    }
    lassign [stats $values] least mean greatest
    lappend lines [format "%-8s %-8s pins %5d  insertion least %6.1f  mean %6.1f  greatest %6.1f ps" \
      $port $kind [llength $values] $least $mean $greatest]
    if {$kind eq "register"} {
      dict set register_mean $port $mean
      lappend lines [format "%-8s %-8s skew (greatest minus least arrival) %.1f ps" $port $kind [expr {$greatest - $least}]]
      lappend lines "figure ${port}_register_mean_ps [format %.2f $mean]"
      lappend lines "figure ${port}_register_greatest_ps [format %.2f $greatest]"
      lappend lines "figure ${port}_register_spread_ps [format %.2f [expr {$greatest - $least}]]"
    }
  }
}
if {![dict exists $register_mean clk]} {
  fail "no register clock pins on clk"
}

# Port registers
# The registers that capture from s_axis_* and those that launch to m_axis_*, each against
# the mean of every clk register, from which the port budgets count.
set clk_mean [dict get $register_mean clk]
lappend lines "figure clk_period_ps [get_property [get_clocks clk] period]"
foreach side {input output} {
  if {$side eq "input"} {
    set ends [get_fanout -from [get_ports s_axis_*] -endpoints_only -flat]
  } else {
    set ends [get_fanin -to [get_ports m_axis_*] -startpoints_only -flat]
  }
  set registers {}
  foreach end $ends {
    set clock_pin [regsub {/[^/]+$} [get_full_name $end] /CLK]
    if {[dict exists $sinks $clock_pin] && [lrange [dict get $sinks $clock_pin] 0 1] eq {clk register}} {
      dict set registers $clock_pin [expr {[dict get $arrival $clock_pin] - $clk_mean}]
    }
  }
  if {[dict size $registers] == 0} {
    fail "no clk registers found on the ${side}s' paths"
  }
  set worst_pin ""
  dict for {pin offset} $registers {
    if {$worst_pin eq "" || abs($offset) > abs([dict get $registers $worst_pin])} {
      set worst_pin $pin
    }
  }
  lassign [stats [dict values $registers]] least mean greatest
  lappend lines [format "port registers on the %ss: %d, %.1f to %.1f ps off the clk register mean (%.1f ps), farthest %s" \
    $side [dict size $registers] $least $greatest $clk_mean $worst_pin]
  lappend lines "figure port_offset_ps.$side [format %.2f [expr {abs([dict get $registers $worst_pin])}]]"
  lappend lines "where port_offset_ps.$side $worst_pin"
}

# SRAM clock pins
# Each SRAM clock pin is compared with the register mean and with the mean of the registers
# that feed the SRAM's inputs, which set its input hold.
set macros 0
dict for {pin entry} $sinks {
  if {[lindex $entry 1] ne "sram"} {
    continue
  }
  incr macros
  set macro [lindex [split $pin /] 0]
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set feeders {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set clock_pin [regsub {/[^/]+$} [get_full_name $start] /CLK]
    if {[dict exists $sinks $clock_pin] && [lindex [dict get $sinks $clock_pin] 1] eq "register"} {
      lappend feeders [dict get $arrival $clock_pin]
    }
  }
  if {[llength $feeders] == 0} {
    fail "no registers found feeding $macro"
  }
  lassign [stats $feeders] least feeder_mean greatest
  set advance [expr {[dict get $register_mean [lindex $entry 0]] - [dict get $arrival $pin]}]
  set lead [expr {$feeder_mean - [dict get $arrival $pin]}]
  lappend lines [format "sram     %-28s %6.1f ps, %5.1f ps ahead of the register mean, %5.1f ps ahead of its %d feeding registers (%.1f to %.1f ps)" \
    $pin [dict get $arrival $pin] $advance $lead [llength $feeders] $least $greatest]
  lappend lines "figure advance_ps.$macro [format %.2f $advance]"
  lappend lines "figure lead_ps.$macro [format %.2f $lead]"
}
if {$macros == 0} {
  fail "no SRAM clock pins found"
}

# Sink groups
# Groups are listed from the earliest mean arrival. The 64 gain-table entry gates are
# summarized in one line.
set group_values {}
dict for {pin entry} $sinks {
  lassign $entry port kind level group
  if {$kind eq "register"} {
    if {$group eq "ungated"} {
      set group "$port, ungated"
    }
    dict lappend group_values $group [dict get $arrival $pin]
    dict set group_level $group $level
  }
}
set group_rows {}
set entry_means {}
set entry_registers 0
dict for {group values} $group_values {
  lassign [stats $values] least mean greatest
  if {[string match {u_gain.g_entry*} $group]} {
    lappend entry_means $mean
    incr entry_registers [llength $values]
    set entry_level [dict get $group_level $group]
    continue
  }
  lappend group_rows [list $group [llength $values] [dict get $group_level $group] $least $mean $greatest]
}
if {[llength $entry_means]} {
  lassign [stats $entry_means] least mean greatest
  lappend group_rows [list "u_gain.g_entry\[*\] ([llength $entry_means] gates, by gate)" $entry_registers $entry_level $least $mean $greatest]
}
lappend lines "register groups by mean arrival (group, registers, gates on the way, least, mean, greatest ps):"
foreach row [lsort -real -index 4 $group_rows] {
  lappend lines [format "  %-48s %5d %d %6.1f %6.1f %6.1f" {*}$row]
}

# Clock gates
set levels {}
dict for {pin entry} $sinks {
  dict incr levels "[lindex $entry 0] [lindex $entry 1] [lindex $entry 2]"
}
set gate_count {clk 0 ring_clk 0}
dict for {gate entry} $gates {
  dict incr gate_count [lindex $entry 0]
}
lappend lines "clock gates: [dict get $gate_count clk] on clk, [dict get $gate_count ring_clk] on ring_clk"
foreach key [lsort [dict keys $levels]] {
  lassign $key port kind level
  lappend lines [format "  %-8s %-8s behind %d gates: %d pins" $port $kind $level [dict get $levels $key]]
}
if {[llength $other_pins]} {
  lappend lines "clock reaches [llength $other_pins] other pins, first [lindex $other_pins 0]"
}

# Skew on register paths
# For the worst setup path to each register endpoint on clk, the launch register's late
# arrival less the capture register's early arrival, as the timer takes them (without the
# common-path credit). The hold figure is the capture's late arrival less the launch's early one.
foreach {delay label} {max setup min hold} {
  set worst -1e9
  set worst_pair ""
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set launch [get_full_name [get_property $path_end startpoint]]
    set capture [get_full_name [get_property $path_end endpoint]]
    set launch_clock [regsub {/[^/]+$} $launch /CLK]
    set capture_clock [regsub {/[^/]+$} $capture /CLK]
    if {![dict exists $sinks $launch_clock] || ![dict exists $sinks $capture_clock]} {
      continue
    }
    if {[lindex [dict get $sinks $launch_clock] 0] ne "clk" || [lindex [dict get $sinks $capture_clock] 0] ne "clk"} {
      continue
    }
    if {[lindex [dict get $sinks $launch_clock] 1] ne "register" || [lindex [dict get $sinks $capture_clock] 1] ne "register"} {
      continue
    }
    incr count
    if {$label eq "setup"} {
      set skew [expr {[dict get $late $launch_clock] - [dict get $early $capture_clock]}]
    } else {
      set skew [expr {[dict get $late $capture_clock] - [dict get $early $launch_clock]}]
    }
    if {$skew > $worst} {
      set worst $skew
      set worst_pair "$launch_clock to $capture_clock"
    }
  }
  if {$count == 0} {
    fail "no register paths on clk for $label"
  }
  lappend lines [format "clk path skew for %s over %d register endpoints: worst %.1f ps, %s" $label $count $worst $worst_pair]
  lappend lines "figure ${label}_path_skew_ps [format %.2f $worst]"
}
lappend lines {*}$slew_lines

# Insertion delay chains
# The tree cells from the port down to the latest clk register and to the one nearest the
# register mean. Each cell's output is read on the edge that reaches the register rising,
# midway between early and late, with the wire delay into the cell and the cell's own delay.
proc edge_latency {pin edge} {
  set late_value [get_property $pin arrival_max_$edge]
  set early_value [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late_value] || ![string is double -strict $early_value]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late_value + $early_value) / 2}]
}

proc chain_lines {pin label} {
  global sinks net_driver driver_input arrival
  set steps {}
  set edge rise
  set net [lindex [dict get $sinks $pin] 4]
  while {[lindex [dict get $net_driver $net] 0] ne "port"} {
    lassign [dict get $net_driver $net] inst master input output
    set input_edge $edge
    if {[regexp {^(INV|CKINV)} $master]} {
      set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set steps [linsert $steps 0 [list $inst $master $input $input_edge $output $edge]]
    set edge $input_edge
    set net [dict get $driver_input $inst]
  }
  set lines [list [format "insertion delay to the %s, %s, %.1f ps from the %s port:" \
    $label $pin [dict get $arrival $pin] [lindex [dict get $net_driver $net] 1]]]
  lappend lines [format "  %-48s %-22s %9s %7s %7s" "tree cell" master "output ps" "wire ps" "cell ps"]
  # The port's arrival is 0 ps, so the first wire delay includes the SDC's driving cell on the port.
  set previous 0.0
  set buffers 0
  set gates 0
  foreach step $steps {
    lassign $step inst master input input_edge output output_edge
    set at_input [edge_latency [timer_pin $inst/$input] $input_edge]
    set at_output [edge_latency [timer_pin $inst/$output] $output_edge]
    lappend lines [format "  %-48s %-22s %9.1f %7.1f %7.1f" [get_full_name [get_cells $inst]] $master \
      $at_output [expr {$at_input - $previous}] [expr {$at_output - $at_input}]]
    set previous $at_output
    if {[string match ICG* $master]} {
      incr gates
    } else {
      incr buffers
    }
  }
  lappend lines [format "  %-48s %-22s %9.1f %7.1f" $pin "" [dict get $arrival $pin] [expr {[dict get $arrival $pin] - $previous}]]
  lappend lines "  buffer levels $buffers, clock gate levels $gates"
  return [list $lines $buffers]
}

set latest ""
set nearest ""
dict for {pin entry} $sinks {
  if {[lindex $entry 0] ne "clk" || [lindex $entry 1] ne "register"} {
    continue
  }
  set value [dict get $arrival $pin]
  set off [expr {abs($value - [dict get $register_mean clk])}]
  if {$latest eq "" || $value > [dict get $arrival $latest]} {
    set latest $pin
  }
  if {$nearest eq "" || $off < $nearest_off} {
    set nearest $pin
    set nearest_off $off
  }
}
foreach {pin label key} [list $latest "latest clk register" latest $nearest "clk register nearest the mean" mean] {
  lassign [chain_lines $pin $label] chain buffers
  lappend lines {*}$chain
  lappend lines "figure ${key}_register_buffer_levels $buffers"
}

write_report $lines

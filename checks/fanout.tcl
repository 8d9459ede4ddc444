# Loads on every compute-domain flop output

set check_name FANOUT
source [file join [file dirname [info script]] common.tcl]

# Limit
# CHECK_MAX_FANOUT may tighten the settings' limit for a negative test, never loosen it.
set settings [read_settings]
if {![info exists max_fanout] || ![string is integer -strict $max_fanout]} {
  fail "no max_fanout in $settings"
}
set limit $max_fanout
if {[info exists ::env(CHECK_MAX_FANOUT)]} {
  set limit $::env(CHECK_MAX_FANOUT)
  if {![string is integer -strict $limit] || $limit > $max_fanout} {
    fail "CHECK_MAX_FANOUT=$limit, a whole number up to $max_fanout expected"
  }
}

# Database
set block [read_check_db]

# Clock domains
# Each clock port's net is followed forward through buffers, inverters and clock gates
# (CLK to GCLK), and every flop whose CLK pin is reached takes that port's domain.
set domain {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port not found"
  }
  set nets [list [$bterm getNet]]
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
        set name [$inst getName]
        if {[dict exists $domain $name] && [dict get $domain $name] ne $port} {
          fail "$name is clocked from both clk and ring_clk"
        }
        dict set domain $name $port
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}

# Loads
# A load is every input pin and output port on a flop's output net.
set flops {clk 0 ring_clk 0}
set untraced {}
set over {}
set worst_loads -1
set worst_flop ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    lappend untraced $name
    continue
  }
  dict incr flops [dict get $domain $name]
  if {[dict get $domain $name] ne "clk"} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getIoType] eq "INPUT"} {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
  }
  if {$loads > $worst_loads} {
    set worst_loads $loads
    set worst_flop $name
  }
  if {$loads > $limit} {
    lappend over [list $name $loads]
  }
}

# Verdict
puts "fanout: [dict get $flops clk] compute-domain and [dict get $flops ring_clk] ring-domain flops on $::env(CHECK_DB)"
if {[llength $untraced]} {
  fail "[llength $untraced] flops trace to neither clk nor ring_clk, first [lindex $untraced 0]"
}
if {[dict get $flops clk] == 0} {
  fail "no compute-domain flops found"
}
puts "fanout: worst $worst_flop with $worst_loads loads, limit $limit"
foreach entry [lrange [lsort -integer -decreasing -index 1 $over] 0 9] {
  puts "fanout: [lindex $entry 0] drives [lindex $entry 1] loads"
}
if {[llength $over]} {
  fail "[llength $over] compute-domain flops drive more than $limit loads, worst $worst_flop with $worst_loads"
}
puts "FANOUT PASS"

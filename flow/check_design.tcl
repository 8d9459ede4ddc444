# CI checks of one checkpoint in one mode: constraints, endpoints, macros and supplies

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints
# Every warning while the SDC is read (an object not found, an exception left without
# objects) means a constraint that matches nothing.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA|ERROR STA|not found|no valid objects} $line]} {
    lappend failures "sdc: $line"
  }
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode every
# gated register would be unclocked here, while sign-off times them. The gates' SE pins are
# held at 0 for this check alone, which lets the clocks through as sign-off sees them.
suppress_message STA 1521
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]

sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  foreach line [split $setup_report "\n"] {
    lappend failures "constrained: $line"
  }
}

# Macros
# Placed and fixed, inside the core, clear of each other, with the M4 pins on track.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  lappend failures "macros: [llength $macros] found, 7 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macros: $name lies outside the core"
  }
  if {[$box yMin] % round(0.048 * $dbu) != 0} {
    lappend failures "macros: $name has its M4 pins off track (y [expr {[$box yMin] / double($dbu)}])"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros: $name overlaps [$other getName]"
    }
  }
}

# Standard cell legality, which includes overlaps with the macros
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

# Supplies
# Every supply pin of every instance, taps and macros included, is on VDD or VSS, and each
# net's shapes form one connected grid. The pins are counted per master first, and only a
# shortfall is traced to its instances, since a walk over every pin takes minutes.
set supply_pins {}
set expected {VDD 0 VSS 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $supply_pins $master_name]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      switch [$mterm getSigType] {
        POWER { lappend pins VDD [$mterm getName] }
        GROUND { lappend pins VSS [$mterm getName] }
      }
    }
    dict set supply_pins $master_name $pins
  }
  foreach {net pin} [dict get $supply_pins $master_name] {
    dict incr expected $net
  }
}
foreach net {VDD VSS} {
  set connected [llength [[$block findNet $net] getITerms]]
  if {$connected != [dict get $expected $net]} {
    lappend failures "supply: $connected pins on $net, [dict get $expected $net] expected"
    set shown 0
    foreach inst [$block getInsts] {
      foreach {pin_net pin} [dict get $supply_pins [[$inst getMaster] getName]] {
        set iterm_net [[$inst findITerm $pin] getNet]
        if {$pin_net eq $net && ($iterm_net eq "NULL" || [$iterm_net getName] ne $net)} {
          lappend failures "supply: [$inst getName]/$pin is not on $net"
          incr shown
        }
      }
      if {$shown >= 5} {
        break
      }
    }
  }
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# SRAM supply bars
# check_power_grid runs without instances above (with them it takes a minute a net), so
# each M4 supply bar of every macro is checked here for a via of its own net.
foreach net {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set local {}
    foreach via $vias {
      lassign $via x1 y1 x2 y2
      if {$x2 > [$box xMin] && $x1 < [$box xMax] && $y2 > [$box yMin] && $y1 < [$box yMax]} {
        lappend local $via
      }
    }
    set bars 0
    set reached 0
    foreach shape [[$inst findITerm $net] getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "M4"} {
        continue
      }
      incr bars
      foreach via $local {
        lassign $via x1 y1 x2 y2
        if {$x2 > [$rect xMin] && $x1 < [$rect xMax] && $y2 > [$rect yMin] && $y1 < [$rect yMax]} {
          incr reached
          break
        }
      }
    }
    if {$bars == 0 || $reached < $bars} {
      lappend failures "supply: [$inst getName] has $reached of $bars $net bars on the grid"
    }
  }
}

# Verdict
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "check_design: [llength $failures] failures on $::env(CHECK_DB) with $::env(CHECK_SDC)"
  exit 1
}
puts "check_design: passed on $::env(CHECK_DB) with $::env(CHECK_SDC)"

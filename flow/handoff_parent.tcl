# Slacks of the test parent's registers at the block's pins, with fcp as its models or flat (OpenSTA)

source [file join [file dirname [info script]] handoff_corner.tcl]
set handoff $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)
set library [expr {$mode eq "func" ? "fcp_$corner" : "fcp_${mode}_$corner"}]

# Block
# The latest arcs serve setup checks and the earliest ones hold checks.
if {$::env(HANDOFF_VIEW) eq "model"} {
  read_liberty -max $::env(HANDOFF_MODELS)/$library.lib
  read_liberty -min $::env(HANDOFF_MODELS)/${library}_early.lib
} else {
  read_verilog $handoff/fcp.v
}
read_verilog tests/cases/handoff_parent.v
link_design handoff_parent

# Parasitics
# read_spef -path annotates the block's own nets, but a net through one of its pins keeps
# only its part inside and loses the parent's pins. Each such net is written again as a net
# of the parent, whose pins join the block's part at the block's pin through 1 mohm.
proc boundary_spef {source target} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set start [string first "\n*D_NET " $text]
  set names {}
  set output {}
  set section header
  foreach line [split [string range $text 0 $start] "\n"] {
    if {$line in {*NAME_MAP *PORTS}} {
      set section $line
    } elseif {$section eq "header"} {
      lappend output [regsub {^\*DESIGN .*} $line {*DESIGN "handoff_parent"}]
    } elseif {$section eq "*NAME_MAP" && [regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      dict set names $key $name
    }
  }
  while {$start >= 0} {
    set next [string first "\n*D_NET " $text [expr {$start + 1}]]
    set lines [split [string trim [string range $text [expr {$start + 1}] [expr {$next < 0 ? "end" : $next}]]] "\n"]
    set start $next
    if {![regexp {^\*D_NET (\*\d+) (\S+)$} [lindex $lines 0] -> net_key total]} {
      error "unread SPEF line [lindex $lines 0]"
    }
    set section ""
    set port ""
    set connections {}
    set caps {}
    set resistors {}
    set indices {}
    foreach line [lrange $lines 1 end] {
      if {$line in {*CONN *CAP *RES *END}} {
        set section $line
        continue
      }
      set words [split $line]
      switch $section {
        *CONN {
          if {[lindex $words 0] eq "*P"} {
            set port [lindex $words 1]
          } else {
            lappend connections $words
          }
        }
        *CAP {
          lappend caps [lrange $words 1 end]
        }
        *RES {
          lappend resistors [lrange $words 1 end]
        }
      }
    }

    # The parent's net and pins at this block pin
    set block_pin [get_pins u_fcp/$port]
    set parent_net [$block_pin net]
    set parent_name [get_full_name $parent_net]
    set parent_nodes {}
    foreach pin [get_pins -of_objects $parent_net] {
      set name [get_full_name $pin]
      if {![string match u_fcp/* $name]} {
        set instance [get_full_name [$pin instance]]
        dict set parent_nodes "$instance:[string range $name [string length $instance/] end]" \
          [expr {[get_property $pin direction] eq "output" ? "O" : "I"}]
      }
    }
    foreach parent_port [get_ports -quiet -of_objects $parent_net] {
      dict set parent_nodes "*P [get_full_name $parent_port]" [expr {[get_property $parent_port direction] eq "input" ? "I" : "O"}]
    }

    # Node names: the block's own nodes of this net, its instance pins and its pin
    foreach entry [concat $caps $resistors] {
      foreach node [lrange $entry 0 end-1] {
        if {[regexp "^[string map {* \\*} $net_key]:(\\d+)\$" $node -> index]} {
          lappend indices $index
        }
      }
    }
    set junction "$parent_name:[expr {[llength $indices] ? [tcl::mathfunc::max {*}$indices] + 1 : 1}]"
    set local {}
    dict set local $port $junction
    foreach connection $connections {
      regexp {^(\*\d+):(\S+)$} [lindex $connection 1] -> instance pin_name
      dict set local [lindex $connection 1] "u_fcp/[dict get $names $instance]:$pin_name"
    }
    set rename [list apply {{local net_key parent_name node} {
      if {[dict exists $local $node]} {
        return [dict get $local $node]
      }
      if {[string first "$net_key:" $node] == 0} {
        return "$parent_name:[string range $node [string length $net_key:] end]"
      }
      return ""
    }} $local $net_key $parent_name]

    lappend output "*D_NET $parent_name $total" "*CONN"
    dict for {node direction} $parent_nodes {
      lappend output [expr {[string match "\\*P *" $node] ? "$node $direction" : "*I $node $direction"}]
    }
    foreach connection $connections {
      lappend output [join [concat *I [{*}$rename [lindex $connection 1]] [lrange $connection 2 end]]]
    }

    # Coupling capacitance is grounded at this net's node, as read_spef does by default.
    lappend output "*CAP"
    set count 0
    foreach entry $caps {
      set value [lindex $entry end]
      set nodes [lmap node [lrange $entry 0 end-1] {{*}$rename $node}]
      set node [lindex [lsearch -all -inline -not -exact $nodes ""] 0]
      if {$node eq ""} {
        error "$port: capacitance on no node of its own: $entry"
      }
      lappend output "[incr count] $node $value"
    }
    lappend output "*RES"
    set count 0
    foreach entry $resistors {
      lassign $entry first second value
      lappend output "[incr count] [{*}$rename $first] [{*}$rename $second] $value"
    }
    dict for {node direction} $parent_nodes {
      set node [expr {[string match "\\*P *" $node] ? [lindex $node 1] : $node}]
      lappend output "[incr count] $node $junction 0.001"
    }
    lappend output "*END" ""
  }
  set handle [open $target w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
}

if {$::env(HANDOFF_VIEW) eq "flat"} {
  read_spef -path u_fcp $handoff/fcp_$corner.spef
  set boundary $handoff/work/parent_boundary_$corner.spef
  boundary_spef $handoff/work/fcp_ports.spef $boundary
  read_spef $boundary
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "nets through the block's pins are not annotated whole: $annotation"
  }
}
read_sdc $::env(HANDOFF_PARENT_SDC)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1. The block's gates are
# held at 0 in shift mode, as its models were written.
if {$::env(HANDOFF_VIEW) eq "flat" && $mode eq "shift"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" u_fcp/*] -filter "name == SE"]
}
report_worst_slack -max
report_worst_slack -min

# Registers at the pins
# A launching register drives one input pin through its driver and a capturing one takes
# one output pin, so their worst paths are those through that pin. The paths are searched one by one, because
# OpenSTA's slack at a register's output pin can differ from its worst path's.
proc worst_slack {arguments} {
  set end [lindex [find_timing_paths {*}$arguments] 0]
  return [expr {$end eq "" ? "INF" : [format %.3f [expr {[$end slack] * 1e12}]]}]
}

set handle [open $::env(HANDOFF_RESULT) w]
puts $handle "view $::env(HANDOFF_VIEW) mode $mode corner $corner (ps)"
foreach cell [get_cells launch_*] {
  set name [get_full_name $cell]
  foreach transition {rise fall} {
    set through [list -from [get_pins $name/CLK] -${transition}_through [get_pins $name/QN]]
    puts $handle "$name $transition [worst_slack [concat $through -path_delay max]] [worst_slack [concat $through -path_delay min]]"
  }
}
foreach cell [get_cells capture_*] {
  set name [get_full_name $cell]
  foreach transition {rise fall} {
    set to [list -${transition}_to [get_pins $name/D]]
    puts $handle "$name $transition [worst_slack [concat $to -path_delay max]] [worst_slack [concat $to -path_delay min]]"
  }
}
close $handle

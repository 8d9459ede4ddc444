# Hand-off parasitics: the final database extracted with the kit's rules

set handoff $::env(HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)

read_db $::env(HANDOFF_SOURCE)/6_final.odb

# The kit has one set of extraction rules, so the SS and FF files hold the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/work/fcp.spef

# The date line is emptied, so two builds give the same file.
set handle [open $handoff/work/fcp.spef]
set spef [read $handle]
close $handle
if {![regsub {\n\*DATE "[^"\n]*"\n} $spef "\n*DATE \"\"\n" spef]} {
  error "the SPEF has no date line in the expected form"
}
foreach corner {ss ff} {
  set handle [open $handoff/fcp_$corner.spef w]
  puts -nonewline $handle $spef
  close $handle
}

# Port nets alone
# OpenSTA times a load that is set after the parasitics wrongly until they are read again, so
# the model characterization reads these nets again after every change of the output load.
# Flat timing in the test parent joins them to the parent's nets. The name map keeps only
# the names that these nets use.
set start [string first "\n*D_NET " $spef]
set nets ""
set count 0
while {$start >= 0} {
  set next [string first "\n*D_NET " $spef [expr {$start + 1}]]
  set net [string range $spef [expr {$start + 1}] [expr {$next < 0 ? "end" : $next}]]
  if {[regexp {\n\*P \S+ [IO]\M} $net]} {
    append nets $net
    incr count
  }
  set start $next
}
set used {}
foreach key [regexp -all -inline {\*\d+(?=[: \n])} $nets] {
  dict set used $key 1
}
set header {}
set section header
foreach line [split [string range $spef 0 [string first "\n*D_NET " $spef]] "\n"] {
  if {$line eq "*NAME_MAP"} {
    set section map
  } elseif {$line eq "*PORTS"} {
    set section ports
  }
  if {$section ne "map" || $line eq "*NAME_MAP" || ([regexp {^(\*\d+) } $line -> key] && [dict exists $used $key])} {
    lappend header $line
  }
}
set handle [open $handoff/work/fcp_ports.spef w]
puts -nonewline $handle "[join $header "\n"]\n$nets"
close $handle
puts "spef: $count port nets in work/fcp_ports.spef"
file delete $handoff/work/fcp.spef

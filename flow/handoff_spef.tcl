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
file delete $handoff/work/fcp.spef

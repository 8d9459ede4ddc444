# Scan flop shifting from its own output, caught by check_floorplan (FAIL scan)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# One scan flop shifting from its own output
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]
    puts "SI of [$inst getName] moved onto its own QN"
    break
  }
}

write_db $::env(SCRATCH_DB)

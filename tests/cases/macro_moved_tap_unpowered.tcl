# Mask macro turned onto its neighbour and a tap cell cut from VDD, caught by check_design and check_floorplan

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Mask macro turned and moved onto its neighbour
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_mask_ram.* [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [expr {[$box xMin] + 20000}] [expr {[$box yMin] - 10000}]
    $inst setPlacementStatus FIRM
  }
}

# One tap cell cut from VDD
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(SCRATCH_DB)

# Broken copy of the global placement for the checks' negative cases

read_db $::env(FLOW_DIR)/4_1_global.odb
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

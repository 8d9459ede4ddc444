# Power grid: M1 and M2 rails, M8 and M9 mesh, via stacks to the rails and the SRAM pins

source [file join [file dirname [info script]] settings.tcl]
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $flow_dir/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Nothing is strapped on M3 to M7, which carry the signals. The rails reach the M9 straps
# through stacked vias two cuts wide, so a stack takes few tracks on the signal layers.
# Cuts in every stack stand 0.114 um apart, since pdngen's default V6 and V8 arrays break
# the kit's cut spacing.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch_m9 -offset [expr {$strap_pitch_m9 / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# M8 mesh
# The M8 straps form a grid of their own, since pdngen expects the rails to connect to the
# first strap layer above them and M8 runs parallel to M2. That grid does not see the rails'
# stacks, which cross M8 on their way to M9, so each M8 strap is narrow and lies right over
# a rail of its own supply, with the other supply's rails and stacks beside it. Where it
# crosses an M9 strap, that rail's stack already has two V8 cuts, so the mesh's own via is cut
# to the same two, which then coincide with them.
define_pdn_grid -name mesh
add_pdn_stripe -grid mesh -layer M8 -width $mesh_width_m8 -pitch $strap_pitch_m8 \
  -offset $mesh_offset_m8 -spacing $mesh_spacing_m8 -starts_with POWER
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114} -max_columns 2 -max_rows 1

# SRAM supply pins
# Each macro's M4 supply bars reach the M9 straps that cross it through stacked vias.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_32x46} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
# Four cuts a row keep each stack's M7 pad under the deck's 0.64 um limit.
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4

pdngen

# Stacks and the M8 mesh
# No stack may cross an M8 strap of the other supply, and no two V8 cuts may stand closer
# than the deck allows.
source [file join [file dirname [info script]] pdn_stacks.tcl]
set crossings [crossing_stacks [ord::get_db_block]]
if {$crossings > 0} {
  error "$crossings via stacks cross an M8 strap of the other supply"
}
puts "Vias removed for close V8 cuts: [remove_clashing_cuts [ord::get_db_block]]"
set left [remove_clashing_cuts [ord::get_db_block]]
if {$left > 0} {
  error "$left vias still have V8 cuts too close to another"
}

write_db $flow_dir/3_pdn.odb
file copy -force $flow_dir/2_floorplan.sdc $flow_dir/3_pdn.sdc

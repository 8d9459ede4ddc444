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
# first strap layer above them and M8 runs parallel to M2.
define_pdn_grid -name mesh
add_pdn_stripe -grid mesh -layer M8 -width $strap_width -pitch $strap_pitch_m8 -offset [expr {$strap_pitch_m8 / 4}]
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins
# Each macro's M4 supply bars reach the M9 straps that cross it through stacked vias.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_32x46} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114}

pdngen

write_db $flow_dir/3_pdn.odb
file copy -force $flow_dir/2_floorplan.sdc $flow_dir/3_pdn.sdc

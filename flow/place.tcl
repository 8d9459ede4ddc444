# Placement: setup repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/4_2_spares.odb
read_sdc $flow_dir/4_2_spares.sdc
# The flow leaves scan_en free, which sign-off holds per mode, so that repair buffers its
# net like any other and the shift paths stay visible to later hold repair.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# Detailed placement
# Repair buffers are new instances, so they are joined to the supplies again.
detailed_placement
optimize_mirroring
global_connect
check_placement

write_db $flow_dir/4_place.odb
file copy -force $flow_dir/4_2_spares.sdc $flow_dir/4_place.sdc

# Global placement: scan flop swap, port buffers, timing-driven placement, electrical repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/3_pdn.odb
set block [ord::get_db_block]

# Scan flops
# Chains are stitched after placement, so each scan flop gets scan_en on SE and, until then,
# its own QN on SI, which loads QN as the next flop of a chain will. First stages of
# synchronizers stay plain flops. SDFH has two pins more than DFFHQN, so odb cannot swap the
# master in place and each flop is made anew under its old name.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set swapped 0
set kept 0
foreach inst $flops {
  set name [$inst getName]
  if {[string match $sync_first_stage $name]} {
    incr kept
    continue
  }
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}
global_connect
puts "Scan flops: $swapped swapped, $kept synchronizer first stages kept"

read_sdc $flow_dir/3_pdn.sdc
# The flow leaves scan_en free, which sign-off holds per mode, so that repair buffers its
# net like any other and the shift paths stay visible to later hold repair.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Ties and synthesis buffers
# Synthesis leaves one tie cell of each kind, and its buffers were sized without wires.
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Electrical repair and legal positions
repair_design
detailed_placement
global_connect
check_placement

write_db $flow_dir/4_1_global.odb
file copy -force $flow_dir/3_pdn.sdc $flow_dir/4_1_global.sdc

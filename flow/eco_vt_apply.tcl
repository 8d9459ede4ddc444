# Vt swaps on the routed database, second step: apply the list to the routed cells

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/5_3_eco.odb
set block [ord::get_db_block]

# The router's callbacks need its incremental mode, or a swap crashes. The mode is never
# ended, since ending it would route the touched nets again.
global_route -start_incremental
set count 0
set handle [open $flow_dir/5_4_vt_swaps.txt]
while {[gets $handle line] >= 0} {
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap $line names no cell or master"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "$name would change from [[$inst getMaster] getName] to $master_name, another size"
  }
  $inst swapMaster $master
  incr count
}
close $handle

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted nets lost their wires"
}
puts "Vt swaps: $count cells, every net keeps its wires"

write_db $flow_dir/5_4_vt.odb
file copy -force $flow_dir/5_3_eco.sdc $flow_dir/5_4_vt.sdc

# Floorplan: outline, macros, pins, taps and channel blockages

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_32x46.lef

read_verilog $flow_dir/1_synth.v
link_design fcp
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap a length in um up to a multiple of step
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Die and core are frozen. The core is centred in the die, and its height is a whole number
# of 2.16 um steps (eight rows and a whole number of M4 tracks), so the macros flush with the
# north edge keep their pins on track.
lassign $frozen_die die_width die_height
lassign $frozen_core core_width core_height
set core_left [expr {($die_width - $core_width) / 2}]
set core_bottom [expr {($die_height - $core_height) / 2}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set starting [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $starting}]]
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Map macros
# One row flush with the north edge in column order. Pin edges alternate so that each pair
# shares one channel, and every read-data end (the lower 37 um of the pin edge) points down.
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set map_order {u_mask_ram u_gain_ram0 u_gain_ram1 u_gain_ram2 u_gain_ram3}
set map_height 84.0
set map_bottom [expr {$core_top - $map_height}]
set x $core_left
set facing east
set map_rams {}
foreach name $map_order {
  set inst [find_macro fakeram7_256x256 *${name}.*]
  set width [microns [[$inst getMaster] getWidth]]
  set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
  place_inst -name [$inst getName] -location [list $x $map_bottom] -orientation $orientation -status FIRM
  lappend map_rams $inst
  set gap [expr {$facing eq "east" ? $map_channel : $map_back_gap}]
  set x [expr {$core_left + [snap_up [expr {$x + $width + $gap - $core_left}] 0.054]}]
  set facing [expr {$facing eq "east" ? "west" : "east"}]
}
set map_right [expr {$x - $map_channel}]
if {$map_right + $map_channel / 2 > $core_right} {
  error [format "map macros need %.1f um, core is %.1f um wide" [expr {$map_right - $core_left}] $core_width]
}

# Bin macros
# Both face west toward the crop logic, stacked at mid height of the logic band.
set band_middle [expr {($core_bottom + $map_bottom) / 2}]
set bin_x [expr {$core_left + [snap_up [expr {$bin_ram_x_fraction * $core_width}] 0.054]}]
set bin_upper [expr {$core_bottom + [snap_up [expr {$band_middle + $bin_ram_gap / 2 - $core_bottom}] 2.16]}]
set bin_lower [expr {$bin_upper - [snap_up [expr {11.2 + $bin_ram_gap}] 2.16]}]
set bin_y [list $bin_upper $bin_lower]
foreach name {u_bin_ram0 u_bin_ram1} y $bin_y {
  set inst [find_macro fakeram_32x46 *${name}.*]
  place_inst -name [$inst getName] -location [list $bin_x $y] -orientation R0 -status FIRM
}

# Pins
# Buses run bit 0 first from the south end of the west and east edges and from the west
# end of the south edge, each followed by its control bits.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread pins evenly over [low, high] on tracks of the given pitch and offset
proc place_edge {pins layer edge low high pitch offset} {
  global die_width die_height
  set count [llength $pins]
  set step [expr {floor(($high - $low) / ($count + 1) / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    error "$count pins do not fit on the $edge edge between $low and $high"
  }
  set start [expr {$offset + ceil(($low + $step - $offset) / $pitch) * $pitch}]
  foreach pin $pins {
    switch $edge {
      west  { place_pin -pin_name $pin -layer $layer -location [list 0.12 $start] -pin_size {0.24 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer $layer -location [list [expr {$die_width - 0.12}] $start] -pin_size {0.24 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer $layer -location [list $start 0.12] -pin_size {0.024 0.24} -force_to_die_boundary }
    }
    set start [expr {$start + $step}]
  }
}

set west_pins [concat [bus s_axis_tdata 128] s_axis_tvalid s_axis_tuser s_axis_tlast]
place_edge $west_pins $pin_layer_h west $core_bottom $map_bottom 0.048 0.012

set east_pins [concat [bus m_axis_tdata 64] [bus m_axis_tuser 13] m_axis_tvalid m_axis_tlast]
place_edge $east_pins $pin_layer_h east $core_bottom $map_bottom 0.048 0.012

set south_pins [concat [bus scan_in 16] scan_en [bus scan_out 16] rst_n clk ring_rst_n ring_clk \
  [bus ring_in_data 16] ring_in_valid ring_in_first [bus ring_out_data 16] ring_out_valid ring_out_first]
place_edge $south_pins $pin_layer_v south $core_left $core_right 0.048 0.012

# Taps
# Rows within the halo of a macro are cut, which keeps cells off its pin edge.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Channel blockages
# Soft blockages keep the placer out of the map channels above their mouths, where the
# slice logic and the SRAM interface cells sit, so the channels stay free for the macro pins.
foreach {left right} [list [lindex $map_rams 0] [lindex $map_rams 1] [lindex $map_rams 2] [lindex $map_rams 3]] {
  set x1 [expr {[[$left getBBox] xMax] + round($macro_halo * $dbu)}]
  set x2 [expr {[[$right getBBox] xMin] - round($macro_halo * $dbu)}]
  set y1 [expr {round(($map_bottom + $channel_mouth) * $dbu)}]
  set y2 [expr {round($core_top * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

write_db $flow_dir/2_floorplan.odb
file copy -force $::env(SDC_FILE) $flow_dir/2_floorplan.sdc

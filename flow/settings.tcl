# Flow settings of fcp, by stage

# Floorplan
# The outline was frozen with the RTL, from 53% starting utilization at about 1.6:1. The
# two planning figures stay, so that the floorplan check shows how far the netlist has moved.
set frozen_die {260.928 166.32}
set frozen_core {256.608 162.0}
set core_utilization 0.53
set core_aspect 1.6
set map_channel 27.0
set map_back_gap 2.16
set macro_halo 2.0
set channel_mouth 12.0
set bin_ram_x_fraction 0.72
set bin_ram_gap 4.32
set tap_distance 25
set pin_layer_h M4
set pin_layer_v M5

# Power grid
set rail_width 0.018
set strap_width 1.6
set strap_pitch_m9 5.4
set strap_pitch_m8 5.4
# M8 straps sit on rails of their own supply: VDD rails lie at odd multiples of the 0.27 um
# row height above the core's lower edge and VSS rails at even ones, so the VSS strap is
# nine rows above the VDD strap. The offset is to a strap's centre line.
set mesh_width_m8 0.144
set mesh_offset_m8 0.27
set mesh_spacing_m8 [expr {9 * 0.27 - 0.144}]
set supply_layers {M1 M2 M8 M9}

# Placement and repair
# Scan flops stay allowed in repair, since they are swapped in before it and may be resized.
set sync_first_stage {*_sync.stage1*}
set repair_dont_use {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4* */DFFLQx4* */DFFASRHQN* */DHL* */DLL*}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set place_density 0.62
set setup_margin_ps 10

# Checks
set utilization_tolerance 0.01
set placed_utilization_max 0.70
set channel_fill_max 0.15
set slvt_share_max 0.28
set max_fanout 24

# Spare cells
# Each kind with its cell, its count in every cluster and the tie that holds its inputs.
# Spare flops take clk on CLK instead, and the kit has no 2:1 multiplexer, so AO22 with a
# spare inverter on the select stands in for one.
set spare_prefix spare_
set spare_cells {
  flop     DFFHQNx1_ASAP7_75t_L 2 tielo
  gate     ICGx1_ASAP7_75t_L    1 tielo
  nand     NAND2x1_ASAP7_75t_R  2 tiehi
  nor      NOR2x1_ASAP7_75t_R   2 tielo
  inverter INVx2_ASAP7_75t_R    2 tiehi
  mux      AO22x1_ASAP7_75t_R   1 tiehi
  aoi      AOI21x1_ASAP7_75t_R  1 tielo
  oai      OAI21x1_ASAP7_75t_R  1 tielo
  xnor     XNOR2x1_ASAP7_75t_R  1 tielo
  buffer   BUFx2_ASAP7_75t_L    1 tiehi
}
set spare_ties {tielo {TIELOx1_ASAP7_75t_L L} tiehi {TIEHIx1_ASAP7_75t_L H}}
set spare_pitch 20.0
set spare_beside {regs u_control.u_regs.* ring u_control.u_ring.*}
set spare_clusters 66
set spare_reach 24.0

# Metal-only ECO
# Patch nets route on M2 to M4, so that M5 to M9 and their vias stay as released. Ten
# detailed routing iterations mend the patch; more only revisit the base's own markers.
set eco_signal_layers M2-M4
set eco_top_level 4
set eco_route_iterations 10

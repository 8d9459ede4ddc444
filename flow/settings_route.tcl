# Flow settings of fcp from the clock tree to the final database

source [file join [file dirname [info script]] settings.tcl]

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_cluster_size 16
set clock_cluster_diameter 40
# The pull-up aims each SRAM 32 ps ahead of the registers that feed it, since the lead at FF
# is about 12 ps less than at SS. The window after the balancing only adds or removes delay
# buffers.
set sram_clock_advance_ps 32
set sram_clock_lead_max_ps 40
set sram_clock_lead_min_ps 12
set sram_clock_lead_min_fast_ps 4
set sram_gate_cell ICGx5_ASAP7_75t_L
set small_gate_cell ICGx5_ASAP7_75t_L
set gate_tree_buffer BUFx12f_ASAP7_75t_L
set gate_cluster_size 16
set gate_tap_reach 60
set clock_sink_tolerance_ps 16
set clock_delay_buffers_max 6
set clock_sink_reach 20
# A register further than this from its leaf buffer moves to a nearer leaf of its group.
set clock_sink_far 40
# A pin further than this from the other pins of its net gets its delay buffers spread along the way.
set clock_delay_spread 20
# 70 ps at SS on the placement estimate leaves the routed clock pins about 54 ps at TT.
set clock_sink_slew_ps 70
set clock_tree_slew_ps 80
set clock_net_span_max 120
set clock_port_buffer BUFx16f_ASAP7_75t_L
set clock_split_buffer BUFx12f_ASAP7_75t_L
set sram_tap_buffer BUFx12f_ASAP7_75t_L
set sram_tap_distance 20
set sram_tap_span 80
# Registers on port paths are kept within 20 ps of the mean at the stage, so that they stay
# inside the sign-off's 5% of the period (41.65 ps) with room for the drift to the routed tree.
set port_register_window_ps 20
set port_register_reach 30
set clock_upsize {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}
set hold_margin_ps 10

# Routing
set routing_adjustment 0.25
set congestion_iterations 50
set route_end_iteration 64
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

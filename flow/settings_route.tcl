# Flow settings of fcp from the clock tree to the final database

source [file join [file dirname [info script]] settings.tcl]

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_cluster_size 16
set clock_cluster_diameter 40
set sram_clock_advance_ps 40
set sram_gate_cell ICGx3_ASAP7_75t_L
set hold_margin_ps 10

# Routing
set routing_adjustment 0.25
set congestion_iterations 50
set route_end_iteration 64
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

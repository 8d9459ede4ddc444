# fcp functional mode, 1.2 GHz grade (ps, fF)

# Compute clock period of the grade. Every one-period bound below takes this value.
set clk_period 833

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift is off, so every flop captures its functional input and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_fanout 24 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_32x46}]
# Their library setup and hold times take the same 10%. A check's derate multiplies the
# required time, so both sides are 1.10: early 0.90 would shorten the hold requirement.
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram7_256x256 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram7_256x256 */fakeram_32x46}]

source /opt/signoff/sdc.tcl

# Pixel input, clk
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 400 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set_input_delay {*}$clk_outside -min 0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]

# Bin output, clk
set_output_delay {*}$clk_outside -max 355 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$clk_outside -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]

# Register ring, ring_clk
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]

# Scan ports
# Chains 0 to 14 run on clk and chain 15 on ring_clk. Their ports keep the budgets of the
# functional ports of the same clock.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 400 [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max 355 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and ring_rst_n are asynchronous at the pins and reach only the first stages of their
# reset synchronizers. Each is launched on its own clock, so OpenSTA times it at all, and
# bounded to one clk period without clock latency.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on the reset pins, which have no phase relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# Gray pointers and reset status enter the first stage of an fcp_sync on the other clock.
# These paths are bounded to one clk period without clock latency.
set_max_delay $clk_period -ignore_clock_latency -to [get_pins {u_control.*_sync.stage1*_reg/D}]
# No hold check into the synchronizers, because the two clocks have no phase relation.
set_false_path -hold -to [get_pins {u_control.*_sync.stage1*_reg/D}]

# A request word is written on ring_clk and read on clk only after the synchronized write
# pointer shows it, so only its delay to the clk side is bounded.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells {u_control.u_request_fifo.storage*_reg}] -to [get_clocks clk]
# No hold check from request storage to the clk side, for the same reason.
set_false_path -hold -from [get_cells {u_control.u_request_fifo.storage*_reg}] -to [get_clocks clk]

# A response word is written on clk and read on ring_clk in the same way.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells {u_control.u_response_fifo.storage*_reg}] -to [get_clocks ring_clk]
# No hold check from response storage to the ring_clk side.
set_false_path -hold -from [get_cells {u_control.u_response_fifo.storage*_reg}] -to [get_clocks ring_clk]

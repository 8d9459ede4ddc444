# Parent of one fcp of the 1.2 GHz grade in functional mode, for timing it flat and with the hand-off models (ps, fF)

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
# The two clocks meet only inside the block, in its own synchronizers and FIFOs.
set_clock_groups -asynchronous -group clk -group ring_clk

# Mode
# Scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# Resets
# The resets are asynchronous at the block's pins and pass its own synchronizers.
set_false_path -from [get_ports {rst_n ring_rst_n}]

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

# The models carry the block's own variation, so its instance takes no derate of the parent.
# In the flat netlist the instance is hierarchical and these lines have no effect.
set_timing_derate -early 1.0 -cell_delay [get_cells u_fcp]
set_timing_derate -late 1.0 -cell_delay [get_cells u_fcp]

# Limits of the frame conditioning pipeline's 1.2 GHz speed grade: the same block, outline,
# pins and cycle behaviour as at 1.125 GHz, closed at a shorter compute clock period
kind = "block"
kit = "asap7"

# about 50,000 placed cells in the first plan, about 65,000 after trial synthesis at
# the smallest reach; the ceiling stays at twice the first figure
cells = 100000

[limits]
# the chip's 3% per rail is shared between the levels, since their drops add: the block
# holds its own 1% (integration notes, Power) and the parent 2%
ir_drop_pct = 1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_32x46 = 1.0

# compute clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# register ring clock, 200 MHz, asynchronous
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# pixels from the sensor deserializer: the same neighbour, so the same delay in ps
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"

# bins to the frame compressor: the same neighbour, so the same delay in ps
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.355]
load_ff = 10

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 10

# one frame per 8,224 cycles in the sustained workload
[[goal]]
figure = "bench_frame_cycles"
max = 8224

# pixel latency in cycles, as frozen at 1.125 GHz: exactly 24 for a bin, 25 for the
# earlier bins of a split beat
[[goal]]
figure = "bench_latency_cycles"
min = 25
max = 25

# the outline frozen at 1.125 GHz: die 260.928 x 166.32 um (core 256.608 x 162.0 um)
[[goal]]
figure = "die_area_um2"
min = 43397
max = 43398

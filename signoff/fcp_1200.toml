include = "signoff/fcp_1200.limits.toml"
design = "designs/fcp_1200.json"
patience = 4

[files]
synth = "build/fcp_1200/flow/1_synth.v"
odb = "build/fcp_1200/flow/6_final.odb"
gds = "build/fcp_1200/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcp_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcp_1200_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at placement and stitched into chains after it"

# clocks, resets and scan ports: driven and loaded as the pixel ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan shift: the functional budgets hold at the 10 ns shift clock too
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# scan ports, in both modes: at least the pixel ports' budgets
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.355]

# clock-domain crossings of the register ring's two FIFOs and of the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_request_fifo.read_binary[2]_reg", "u_control.u_request_fifo.read_gray[*]_reg", "u_control.u_request_fifo.write_gray[*]_reg", "u_control.u_response_fifo.read_binary[2]_reg", "u_control.u_response_fifo.read_gray[*]_reg", "u_control.u_response_fifo.write_gray[*]_reg"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers; synthesis merges each pointer's top Gray bit with the equal top binary bit"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_request_fifo.storage[*][*]_reg", "u_control.u_response_fifo.storage[*][*]_reg"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written and stable"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins into their reset synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_control.ring_fifo_rst_reg", "u_rst_sync.stage2_reg"]
reason = "each domain's reset state into the other domain's reset synchronizer, which holds both sides of the FIFOs in reset"

# code that no functional input reaches
[[coverage.exclude]]
module = "fcp_centroid"
text = ["if (count - groups < target) begin"]
reason = "compress() is called only with (count, target) of (8, 2), (12, 3), (13, 2) and (3, 2), for which count - count/3 never falls below target, so the clamp is dead for every input"

[[coverage.exclude]]
module = "fcp_regs"
text = ["end else if (store_map_data) begin"]
reason = "the staging clock gate opens only for a reset, map read data or a MAP_DATA write unless scan_en is high, so the arm that holds the staging row is reached only in scan shift"

# hand-off views committed as references, rebuilt by make handoff
[[rebuilt]]
committed = "views/fcp_1200/fcp.lef"
built = "build/fcp_1200/handoff/fcp.lef"

[[rebuilt]]
committed = "views/fcp_1200/fcp_ss.lib"
built = "build/fcp_1200/handoff/fcp_ss.lib"

[[rebuilt]]
committed = "views/fcp_1200/fcp_ff.lib"
built = "build/fcp_1200/handoff/fcp_ff.lib"

[[rebuilt]]
committed = "views/fcp_1200/fcp_ss_early.lib"
built = "build/fcp_1200/handoff/fcp_ss_early.lib"

[[rebuilt]]
committed = "views/fcp_1200/fcp_ff_early.lib"
built = "build/fcp_1200/handoff/fcp_ff_early.lib"

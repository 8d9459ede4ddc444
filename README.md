# fcp: frame conditioning pipeline

`fcp` is the pixel pipeline of a ptychography detector readout ASIC, built as one
flat ASAP7 hard macro clocked at 1.125 GHz. It takes 256 x 256 frames of photon
counts on a 128-bit AXI4-Stream, corrects each pixel for gain, interpolates masked
pixels, tracks the beam center, crops a window around it, bins it 2 x 2 and sends
`2*sqrt(S + 3/8)` of every bin on a 64-bit stream. Settings, gain tables and maps
arrive on a 16-bit register ring clocked at 200 MHz. Seven SRAM macros hold the
mask map, four gain-code maps and the binning row.

![final placement by unit, spare clusters framed](runs/r13_units.png)

Final placement of run r13 by unit: frame checker dark blue, map slices cyan,
gain green, interpolation orange, centroid red, crop purple, bin brown, square
root pink, output olive, register ring and register file ochre, cells of no
unit light grey. The 66 clusters of spare cells are magenta, each in a black
frame. The five map SRAMs (grey, outlined) stand along the north edge, the two
bin SRAMs in the east part of the logic band. Black marks are pins: pixels
enter on the west edge, bins leave on the east edge, and the clocks, resets,
ring and scan ports are on the south edge.

## Status

This is **release 1.2** of the block, commit 686e29b, and it is **signed off**:
the release run r14 built that commit from a fresh clone with an empty build
folder, `make signoff` ended in `SIGNOFF PASS fcp: 30 passed` with the own
scripts passing (one open row, `clock_tree`, under its key in
`signoff/pending`), `signoff run signoff/fcp.toml --release` passed its release
bars, and `make handoff` built and checked every view (record
`runs/r14_release.rst`). Its databases equal those of run r13
(`runs/r13_eco_margin.rst`), which gives the reading of the setup margin and of
the clock tree. Two clock-tree targets stay open (see Open items). The RTL is
frozen (see the specification, section Pipeline and latency, for the exact
latencies, and section Physical plan for the outline), apart from the
read-back address register of release 1.1. Every figure below is of run r14
(commit 686e29b) unless it names r11 or r13, whose flow inputs for those
figures are the same.

| target | specification | measured (r14, commit 686e29b) | state |
|---|---|---|---|
| compute clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | setup +34.0 ps at SS | met |
| hold, every corner and mode | not negative | +4.5 ps (FF) | met |
| setup before the Vt stage | every path group +10 ps at SS | r13: +34.0 ps (`u_centroid.sign_generate` to `u_centroid.tracked_x`), read-back legs +136.0 ps and more; the Vt stage swaps no cell | met |
| frame interval, sustained workload | at most 8,224 cycles | 8,224 | met |
| pixel latency | exactly 25 cycles, the longest bin (frozen) | 25; 24 for a bin, 25 for the earlier bins of a split beat | met |
| tracked origin after a frame's last beat | at most 30 cycles | exactly 23, RTL assertion in every bench run | met |
| read-back response | as the interface states | header after `ring_clk` edge k+6 (k+7 in silicon) | met (bench) |
| die area | 43,397 to 43,398 um2 (frozen outline) | 43,397.5 um2 | met |
| placed cells | about 65,000 (corrected plan; 50,000 in the first plan) | 69,174 standard cells with the tree, repair and 1,056 spares (63,727 synthesized), plus taps | met |
| spare cells | every register within 24 um of a cluster | 66 clusters, farthest register 22.1 um (r11; placement unchanged) | met |
| register latency spread | at most 60 ps at SS | 68.0 ps (own check) (151.0 in release 1.0) | missed |
| SRAM clock lead on its feeding registers | ahead at SS and FF, at most 40 ps at SS | 25.7 to 49.9 ps at SS, 9.0 to 24.6 ps at FF | missed (one SRAM) |
| clock-pin slew at the typical corner | at most 54 ps (limit 60 ps) | 44.1 ps | met |
| hold buffers | falling with the spread | 2,118 (2,746 in release 1.0) | met |
| power, SS, sustained workload | (estimate; 4 mW assumed per map SRAM, 1 mW per bin SRAM) | 29.5 mW | estimate |
| SLVT share | at most 28% of cells | 6.97% (own check) | met |
| flop fanout after routing | at most 24 | 19 (own check) | met |
| static IR drop | at most 3% per rail | 0.53% on VDD, 0.73% on VSS | met |
| routing, DRC, LVS | clean | no router marker, no judged DRC marker, LVS clean | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100% (two arms excluded with reasons); 28 of 30 and 19 of 20 | met |
| timing models | never optimistic, within a stated bound | 1.3 to 2.6 ps over block STA (bound 5 ps), 3.4 to 10.7 ps under flat timing in a test parent (bound 22 ps) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars passed | met |

The table of runs is `runs/runs.rst`.

### Changes since release 1.1

Release 1.1 is commit f4241ca (run r12) and stays buildable from it. Release
1.2 is commit 686e29b (run r14).

- The ECO repairs setup to 45 ps in place of 15 ps, since its full reroute
  moved the worst path by 34.6 ps in run r11. Every path group now keeps
  +34.0 ps at SS before the Vt stage (r11: -6.1 ps), the Vt stage swaps no
  cell, and sign-off setup rises from +20.5 to +34.0 ps. The ECO resizes 389
  cells (310 of them to a faster Vt): the SLVT share rises from 6.60% to
  6.97%, the power by 0.04 mW, and hold at FF falls from +4.9 to +4.5 ps.
  Synthesis, placement, the clock tree and the first routing are those of
  release 1.1.
- The reference views and `runs/signoff.csv` are renewed, and the
  integration notes' scan chain table and run figures, which release 1.1 left
  at release 1.0's, now give run r13's (chain 0 holds 456 flops and shifts its
  pattern out true).

### Changes since release 1.0

Release 1.0 is commit 86ce410 (run r10) and stays buildable from it. Release
1.1 is commit f4241ca (run r12).

- The gain table registers the register file's address beside it, so every
  response leaves one compute cycle later. The interface states the response
  timing exactly, and the bench checks it at the pins.
- Spare cells: 66 clusters of 16 tied cells over the core and beside the
  register file and ring node, and an own check that counts them.
- The clock tree stage gives the small groups' gates a tree of their own and
  trims groups and leaves to the register mean (spread 151 to 66.5 ps, hold
  buffers 2,746 to 2,118, clock-pin slew at TT 58.1 to 44.0 ps).
- The hand-off models carry the block's own on-chip variation and an earliest
  and a latest clock-to-output for every output, and a test parent holds them
  to flat timing.
- Test inputs of the project's own negative cases live in `tests/cases/`.

Outline (frozen): die 260.928 x 166.32 um, core 256.608 x 162.0 um.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after it has checked the
installed tools. It runs the sign-off command's function checks
(`signoff run signoff/fcp.toml --only lock,design,bench,mutants,coverage`),
the flow from synthesis through scan stitching with the design, floorplan and
negative checks (`make flow-ci`), `signoff run --early` on the stitched
placement and the four-state reset run. On a clean clone with an empty HOME
it took 16.3 minutes at 4 threads (commit 686e29b, with an emptied
environment, while the machine also ran the release build at 8 threads). `tb/run.sh` builds and runs
the bench alone.

`make signoff` builds everything from a clean checkout to GDS, builds the
hand-off views (`make handoff`), runs `signoff run signoff/fcp.toml`
with every check and then the project's own scripts (`checks/own.sh`): flop
fanout after routing, SLVT share, outline and utilization, the floorplan and
chain check, the four-state reset run, the scan shift simulation of all 16
chains on the final netlist, the clock-tree figures with the SRAM clock lead,
the latency figures against the specification, the spare cells, and the
negative case of each.
An own miss passes only under its key in `signoff/pending`. The thread count
is pinned by `NUM_THREADS` (8), at which a run repeats exactly: the release
run's databases equal those of run r13. In the release run it took 3 hours
6 minutes at 8 threads, with the release bars beside it, and 16.2 GB at the
peak (`runs/r14_release.rst`). `make pictures` draws the layout pictures.

The build folder's stages are keyed by the content of their inputs, not by
dates, so a stage is redone only when a script, a setting or its input
database changes.

## Hand-off views

`make handoff` builds the views of the hard macro from the final database into
`build/handoff` and checks that they agree with the pin table of the
integration notes and with each other (`checks/views.py`, with its negative
cases).

| view | file |
|---|---|
| layout, with fill | `fcp.gds` |
| abstract | `fcp.lef` |
| netlist for timing and simulation, and with supply pins for LVS | `fcp.v`, `fcp_pg.v` |
| timing models of `func` at SS and FF, and of `shift`: latest arcs, and earliest arcs for hold | `fcp_ss.lib`, `fcp_ff.lib`, `fcp_shift_ss.lib`, `fcp_shift_ff.lib`; `fcp_ss_early.lib`, `fcp_ff_early.lib`, `fcp_shift_ss_early.lib`, `fcp_shift_ff_early.lib` |
| parasitics at SS and FF | `fcp_ss.spef`, `fcp_ff.spef` |
| constraints of each mode, standing alone | `fcp_func.sdc`, `fcp_shift.sdc` |

`make handoff` also times a test parent with a register on every port bit,
once with the models and once flat with the netlist and parasitics. The LEF
and the four functional models are committed in `views/` as reference copies,
and the sign-off run holds the ones just built to them. The
integration notes (`doc/integration.rst`) give the pins, clocks, resets, port
budgets, scan, power and routing rules for the chip team.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fcp` |
| `model/` | the bit-exact frame-level reference model |
| `tb/` | the self-checking top-level bench and its SRAM models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD stage scripts, the flow settings and the hand-off stages |
| `checks/` | the project's own sign-off scripts and their negative cases |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | reference copies of the LEF and the functional Liberty models |
| `tests/cases/` | the project's own test inputs: the broken inputs of the negative cases and the test parent of the hand-off models |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and run records |

## Tools

The project needs the installed `signoff` command (the sign-off; only its
SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, jq, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Open items

- The register latency spread is 68.0 ps at SS against 60 ps, and the clock of `u_map.u_gain_ram3` leads its feeding registers by 49.9 ps at SS against 40 ps (run r13, with the clock tree of run r11 after six attempts in `runs/r11_clock_tree.rst`). The tree is balanced on the placement estimate at the clock tree stage (57.8 ps there), and on the routed extraction the pipeline registers come about 31 ps earlier than that estimate while the gain-table entries on the small gates' tree come 2 ps later, so groups balanced at the stage drift about 35 ps apart (`runs/r13_eco_margin.rst`). Global-route parasitics foresee only about 9 ps of that drift, and a trial on r13's routed database (not in the flow) put one `BUFx12f` ahead of `u_pipeline_gate` for a spread of 56.3 ps, which would also need the map SRAMs' gates delayed to keep their lead; a clock correction on the routed extraction in the ECO stage is the next step and was not built. Listed under `clock_tree` in `signoff/pending`.
- Three mutants survive in the release run, 15, 21 and 96, as in release 1.0 (reasons in `runs/r08_closure.rst`). In run r11 a fourth survived, 30, which inverts the output of `answer_gain` in `fcp_regs` together with the register's own hold path: the register then flips every cycle after decode and shows the right value again at the edge where the answer is formed, so no output changes. The sign-off command's proof of it ran out of time in r11, and a proof on `fcp_regs` alone (Yosys and ABC's pdr, clock gates as pass-through) shows it equal to the RTL. No test at the pins can catch it.
- The SRAM macros have typical-only timing views, so their paths carry 10% derate and the power and drop figures are estimates.
- DRC ran on the windows that the sign-off command draws; the others are not checked.
- The hand-off models hold within 22 ps of flat timing only when the parent drives `clk`, `ring_clk`, `s_axis_tvalid` and `ring_in_valid` with a `BUFx12f` or stronger (integration notes, section Timing models). `fcp_pg.v` has not been through LVS against `fcp.gds`.

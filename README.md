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

This is **release 1.3** of the block: release 1.2 (commit 686e29b, release
run r14) with one metal-only ECO, `STATUS` bit 3 `under_floor_seen` built
from seven spare cells. Every figure below is of the release run r17, which
built commit 8be9449 from a fresh clone with an empty build folder (record
`runs/r17_release.rst`), unless it names r13 or r14, which built the same
base. `make signoff` ended in `SIGNOFF PASS fcp: 31 passed`, with the
`[frozen]`, equivalence and RTL checks applied, `signoff run --release`
passed, `make handoff` built and checked every view, and `runs/signoff.csv`
was recorded from that run. The own scripts passed with two open rows under
their keys in `signoff/pending`: `clock_tree`, as in release 1.2, and
`eco_timing`, whose target of at most 5 ps of loss on the paths that the ECO
does not pass through is missed after three attempts (see Open items).

After the release, `flow/eco_timing.tcl` compares the slack of a pin's worst
path with that of its worst path through the patch, where release 1.3
compared the pin's slack property. Re-timed on run r16's databases (equal to
the release's), it moves pin `D` of the `OR4` `_068424_` among the patch's
paths (413 pin checks, up from 236) and leaves 57 listed losses at SS and 32
at FF, the worst still 27.9 ps. The layout and every other figure are those
of release 1.3.

`make signoff` rebuilds release 1.2's final database from that commit's own
files (`make base`, checked against release run r14's checksum), wires the
patch into it (`flow/eco_patch.tcl`), routes only the patch's nets
(`flow/eco_route.sh`), and signs off the result against the netlist
synthesized from the new RTL, with a `[frozen]` table that holds the base
layers, pins, pin order, outline, clock tree and every layer from V4 up to
release 1.2.

| target | specification | measured (r17, commit 8be9449; base of r13/r14, commit 686e29b) | state |
|---|---|---|---|
| compute clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | setup +34.1 ps at SS | met |
| hold, every corner and mode | not negative | +4.5 ps (FF) | met |
| setup before the Vt stage (base) | every path group +10 ps at SS | r13: +34.0 ps, base unchanged by the ECO | met |
| frame interval, sustained workload | at most 8,224 cycles | 8,224 | met |
| pixel latency | exactly 25 cycles, the longest bin (frozen) | 25; 24 for a bin, 25 for the earlier bins of a split beat | met |
| tracked origin after a frame's last beat | at most 30 cycles | exactly 23, RTL assertion in every bench run | met |
| `STATUS.under_floor_seen` | set, held, cleared as the interface states | `+test=status` at the pins; 9 of 9 mutants of the new lines caught | met (bench) |
| metal-only ECO: base layers, pins, outline, clock tree | as release 1.2 | `[frozen]` PASS: 0 cells added, removed, resized or moved; 17 nets rerouted (7 new, 4 that lost a pin, 6 tapped nets that keep their wires and gain a branch) | met |
| metal-only ECO: masks | M1 to M4 and V1 to V3 only | V4 to M9 and their vias unchanged (`[frozen]` layers) | met |
| metal-only ECO: paths through the patch | +20 ps setup at SS and FF, hold not negative | setup +94.8 ps at SS and +463.9 ps at FF, hold +34.0 ps (FF) (own check `eco_timing`) | met |
| metal-only ECO: every other path | loses at most 5 ps against release 1.2 | up to 27.9 ps at SS, the paths launched by `u_centroid.phase[6]`, whose QN is tapped; the response paths 5.9 to 6.8 ps (own check `eco_timing`) | missed |
| die area | 43,397 to 43,398 um2 (frozen outline) | 43,397.5 um2 | met |
| placed cells | about 65,000 (corrected plan; 50,000 in the first plan) | 69,174 standard cells with the tree, repair and 1,056 spares (unchanged by the ECO), plus taps | met |
| spare cells | every register within 24 um of a complete cluster | 7 used, 1,049 remaining; 65 of 66 clusters hold every kind; farthest register 22.1 um; 165 registers have a new nearest cluster (own check) | met |
| register latency spread | at most 60 ps at SS | 68.0 ps (own check) (151.0 in release 1.0) | missed |
| SRAM clock lead on its feeding registers | ahead at SS and FF, at most 40 ps at SS | 25.7 to 49.9 ps at SS, 9.0 to 24.6 ps at FF (own check) | missed (one SRAM) |
| clock-pin slew at the typical corner | at most 54 ps (limit 60 ps) | 44.1 ps | met |
| hold buffers | falling with the spread | 2,118 (base) | met |
| power, SS, sustained workload | (estimate; 4 mW assumed per map SRAM, 1 mW per bin SRAM) | 29.5 mW | estimate |
| SLVT share | at most 28% of cells | 6.97% (own check) | met |
| flop fanout after routing | at most 24 | 19 (own check) | met |
| static IR drop | at most 3% per rail | 0.73% at most | met |
| routing, DRC, LVS | clean | no router marker, no judged DRC marker (92 of 459 windows), LVS clean | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100% (two arms excluded with reasons); 28 of 30 and 19 of 20 | met |
| timing models | never optimistic, within a stated bound | 1.3 to 2.6 ps over block STA (bound 5 ps), 3.4 to 10.7 ps under flat timing in a test parent (bound 22 ps) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks with `[frozen]`, equivalence and RTL applied; `--release` passed; record written (release run r17) | met |

The table of runs is `runs/runs.rst`.

### Changes since release 1.2

Release 1.2 is commit 686e29b (run r14) and stays buildable from it;
`make base` builds it from that commit inside this checkout. Release 1.3's
figures are of commit 8be9449 (release run r17).

- `STATUS` bit 3 `under_floor_seen` (interface document, section Registers):
  set by every frame-end decision under the floor, cleared by a `STATUS` read
  after it is sampled (a decision at the same edge wins) and by a compute
  reset. The reason is in the design review table (R18). The bench's register
  model follows it on every `STATUS` read, the new run `+test=status` checks
  the eight cases at the pins, and `checks/mutants_status.sh` catches nine
  mutants of the new lines (in `make ci`).
- The metal-only ECO stage: seven spare cells (six gates and a flop, six of
  them in the cluster beside the register file), six tapped nets branched and
  four nets routed again, on M2 to M4 only (`runs/r17_release.rst`, picture
  `runs/r17_patch.png`). No cell is added, removed, moved or resized. Three
  register outputs are tapped at the repair buffers that they already drive
  (`runs/r16_buffered_taps.rst`), which cut the loss on the response paths
  from 33.1 ps (run r15) to 6.8 ps.
- The spare check holds the final database to the ECO's table of used spares,
  and the new own check `eco_timing` compares every pin's slack with
  release 1.2's and holds the patch's paths to +20 ps.
- The integration notes have a section Metal-only ECO: the masks that
  change, the taps, and the unscanned flop.
- The hand-off views are rebuilt from the ECO's database (LEF and pin table
  equal to release 1.2's), and `runs/signoff.csv` is recorded from run r17.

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
the flow from synthesis through scan stitching on the current RTL with the
design, floorplan and negative checks (`make flow-ci`), `signoff run --early`
on the stitched placement, the four-state reset run, and the mutants of
`STATUS.under_floor_seen` with their negative case (`make mutants-status`).
On a clean clone with an empty HOME and an emptied environment (PATH only),
`.ci/run` passed in 21.5 minutes at 4 threads (commit 8be9449, the release's). `tb/run.sh`
builds and runs the bench alone.

`make signoff` builds release 1.2's final database from commit 686e29b
(`make base`, 1 hour 49 minutes at 8 threads in release run r17, checked against release
run r14's checksum), synthesizes the current RTL for the equivalence check,
applies the metal-only ECO (`make metal-eco`, 16.4 minutes in the release run r17), times
it against the base (`make eco-timing`), builds the hand-off views
(`make handoff`), runs `signoff run signoff/fcp.toml` with every check and
then the project's own scripts (`checks/own.sh`): flop fanout after routing,
SLVT share, outline and utilization, the floorplan and chain check, the
four-state reset run, the scan shift simulation of all 16 chains on the final
netlist, the spare cells against the ECO's table of used spares, the
clock-tree figures with the SRAM clock lead, the latency figures against the
specification, the ECO's timing against release 1.2, and the negative case of
each. An own miss passes only under its key in `signoff/pending`. The thread
count is pinned by `NUM_THREADS` (8), at which a run repeats exactly. `make
eco-picture` draws the patch (`runs/r17_patch.png`), and `make pictures` the
whole block.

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
| `flow/` | Yosys and OpenROAD stage scripts, the flow settings, the metal-only ECO stage (`eco_*`) and the hand-off stages |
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

- The ECO's other paths lose up to 27.9 ps at SS against release 1.2, against a target of 5 ps (own check `eco_timing`, listed in `signoff/pending`), after three attempts: a full reroute of the tapped nets (run r15a, 30 ps), branches on their kept wires (r15, 33.1 ps), and taps moved to the buffered copies of three register outputs (r16 and the release run r17, 27.9 ps). What limits it is `u_centroid.phase[6]`: its QN, the output of an x1 flop, has no buffered copy, and the nearest `NOR2` spare lies 12 um away, while no cell may be resized; the response paths lose 5.9 to 6.8 ps through the branch on `command_write`'s `BUFx2` copy. Every such path keeps +212 ps or more at SS (`runs/r16_buffered_taps.rst`, `runs/r17_release.rst`).
- In release 1.3 the own timing check compares a pin's slack property with the slack of its worst path through the patch, and the two can differ: at FF it lists pin `D` of the `OR4` `_068424_` with a loss of 23.1 ps, though that pin's worst path runs through the patch (+511.8 ps). The commit after the release compares path with path (see Status); the release itself keeps the old comparison.
- The register latency spread is 68.0 ps at SS against 60 ps, and the clock of `u_map.u_gain_ram3` leads its feeding registers by 49.9 ps at SS against 40 ps (run r13, with the clock tree of run r11 after six attempts in `runs/r11_clock_tree.rst`; the ECO leaves the tree as it was). The tree is balanced on the placement estimate at the clock tree stage (57.8 ps there), and on the routed extraction the pipeline registers come about 31 ps earlier than that estimate while the gain-table entries on the small gates' tree come 2 ps later, so groups balanced at the stage drift about 35 ps apart (`runs/r13_eco_margin.rst`). A clock correction on the routed extraction is the next step and was not built. Listed under `clock_tree` in `signoff/pending`.
- Three mutants survive in each sign-off run of the release run r17: 15, 21 and 96 in that of `make signoff`, as in releases 1.0 to 1.2 (reasons in `runs/r08_closure.rst`), and 15, 30 and 96 in the `--release` and `--record` runs of the same database, as in run r15; the draw differs from run to run. Mutant 30 inverts the output of `answer_gain` in `fcp_regs` together with the register's own hold path: the register then flips every cycle after decode and shows the right value again at the edge where the answer is formed, so no output changes; a proof on `fcp_regs` alone (Yosys and ABC's pdr, clock gates as pass-through) showed it equal to the RTL in release 1.1. No test at the pins can catch it.
- The new flop `under_floor_seen` is in no scan chain, and the four spare gates in front of it are not covered by scan capture (integration notes, section Metal-only ECO).
- The bench's 11 runs took 41.7 s together by `tb/run.sh` on a loaded machine in run r15, over the sign-off's 40 s guide; the sign-off command's own figure was 35.9 s in the release run r17.
- The SRAM macros have typical-only timing views, so their paths carry 10% derate and the power and drop figures are estimates.
- DRC ran on the windows that the sign-off command draws; the others are not checked.
- The hand-off models hold within 22 ps of flat timing only when the parent drives `clk`, `ring_clk`, `s_axis_tvalid` and `ring_in_valid` with a `BUFx12f` or stronger (integration notes, section Timing models). `fcp_pg.v` has not been through LVS against `fcp.gds`.

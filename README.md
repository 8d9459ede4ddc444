# fcp: frame conditioning pipeline

`fcp` is the pixel pipeline of a ptychography detector readout ASIC, built as one
flat ASAP7 hard macro, released at 1.125 GHz and being closed as a 1.2 GHz
speed grade. It takes 256 x 256 frames of photon
counts on a 128-bit AXI4-Stream, corrects each pixel for gain, interpolates masked
pixels, tracks the beam center, crops a window around it, bins it 2 x 2 and sends
`2*sqrt(S + 3/8)` of every bin on a 64-bit stream. Settings, gain tables and maps
arrive on a 16-bit register ring clocked at 200 MHz. Seven SRAM macros hold the
mask map, four gain-code maps and the binning row.

![final placement by unit, spare clusters framed](runs/r25_units.png)

Final placement of run r25, the 1.2 GHz grade, by unit: frame checker dark
blue, map slices cyan, gain green, interpolation orange, centroid red, crop
purple, bin brown, square root pink, output olive, register ring and register
file ochre, cells of no unit light grey. The 66 clusters of spare cells are
magenta, each in a black frame. The five map SRAMs (grey, outlined) stand
along the north edge, the two bin SRAMs in the east part of the logic band.
Black marks are pins: pixels enter on the west edge, bins leave on the east
edge, and the clocks, resets, ring and scan ports are on the south edge.

## Status

**Release 1.3** (commit c9fbb87, release run r17) is the release: the
1.125 GHz part, release 1.2's base (commit 686e29b, run r14) with one
metal-only ECO that builds `STATUS` bit 3 `under_floor_seen` from seven spare
cells. It passed `SIGNOFF PASS fcp: 31 passed` with `[frozen]`, equivalence
and RTL applied, `--release` and `make handoff`, and its own scripts passed
with two open rows, `clock_tree` and `eco_timing` (record
`runs/r17_release.rst`). Its table of targets is below the grade's.

Release 1.3 stays buildable from its own commit: `make release-1.3` extracts
commit c9fbb87 into `build/release_1.3` and runs its `make signoff` there,
which rebuilds release 1.2's base from commit 686e29b, applies the metal-only
ECO and signs it off with `signoff/fcp.toml`. A clone checked out at
c9fbb87 builds it the same way. Since this tree changes the RTL and the
shared flow, `signoff/fcp.toml`, `design.json`, `constraints/fcp_func.sdc`,
`constraints/fcp_shift.sdc`, `views/fcp.lef` and `views/fcp_*.lib` in this tree are release 1.3's
configuration as it was, kept for the locked 1.125 GHz limits and as release
1.3's reference LEF, and `make signoff` no longer runs them. `make release-1.3`
was not run in this tree. Release 1.3's metal-only ECO scripts
(`flow/eco_patch.tcl`, `eco_route.sh`, `eco_route.tcl`, `eco_splice.tcl`,
`eco_extract.tcl`, `eco_final.tcl`, `eco_timing.tcl`, `eco_picture.tcl` and
`eco_picture.py`) stay in the tree as they were; they run at commit c9fbb87,
and no rule of this tree or of CI calls them.

### The 1.2 GHz grade (release 2.0 not built)

The next part is a faster speed grade of the same block, a new full-layer
tape-out at a compute clock of 833 ps that drops in where release 1.3 stands:
the same outline, pins, pin order, register map and behaviour cycle for cycle.
It has its own design file (`designs/fcp_1200.json`), constraints
(`constraints/fcp_1200_func.sdc`, `constraints/fcp_1200_shift.sdc`, where the
period and every one-period bound come from `set clk_period 833`),
configuration (`signoff/fcp_1200.toml` with the locked
`signoff/fcp_1200.limits.toml`), build folder (`build/fcp_1200`), reference
views (`views/fcp_1200/`) and rows in `runs/signoff.csv`. `make signoff` and
CI build the grade. It is not released: the figures below are of the
development run r25 (`runs/r24_clock_tree_833.rst`), not of a release run
from a fresh clone. r25 is the flow of commit 51edd27 from the ECO stage to
GDS on the route of run r24, which is the flow of commit a6997f9 from the
clock tree stage on the stitched placement of the flow of commit 9f3ac7c (run
r21), whose stages up to scan stitching have the same inputs. Commits
a6997f9 and 51edd27 differ only in the ECO stage. Later commits change only
checks, documents, records and reference views.

Since run r21 the SRAMs' library setup and hold times carry the 10% derate of
a typical-only view in both modes (`-cell_check` 1.10, early and late): 50 ps
before, 55 ps after at `u_map.u_gain_ram0.u_sram/we_in` at SS and FF. The
static drop is held to the block's 1% share of the chip's 3%.

| target | specification | measured (run r25, commit 51edd27) | state |
|---|---|---|---|
| compute clock | 833 ps at SS, 5% OCV (10% on the SRAMs' arcs and checks), 27 ps uncertainty | setup +36.69 ps at SS | met |
| hold, every corner and mode | not negative | +8.58 ps (FF) | met |
| SRAM setup and hold checks | library times with the 10% derate | 55 ps in place of 50 ps at every SRAM input; worst SRAM input +43.57 ps setup at SS, +9.43 ps hold at FF (`runs/r21_sram_checks.tcl` on the sign-off's extraction) | met |
| frame interval, sustained workload | at most 8,224 cycles | 8,224 | met |
| pixel latency | exactly 25 cycles, as release 1.3 | 25 | met |
| tracked origin after a frame's last beat | at most 30 cycles (23 as release 1.3) | exactly 23, RTL assertion in every bench run | met |
| `STATUS.under_floor_seen` | built from the RTL, its flop in a scan chain | in a compute-domain chain; `+test=status` and 9 of 9 mutants of its lines caught | met |
| outline, pins, pin order, edges | equal to release 1.3's | LEF footprint and pin table equal (own check `views`, with two negative cases) | met |
| die area | 43,397 to 43,398 um2 | 43,397.5 um2 | met |
| placed utilization | at most 70% (53% at synthesis sized the outline at 1.125 GHz) | 56.5% placed | met |
| SLVT share | at most 28% of cells, from synthesis on | 11.38% in the synthesized netlist, 9.48% in the final database | met |
| flop fanout after routing | at most 24 | 17 | met |
| spare cells | every register within 24 um of a complete cluster | 66 of 66 clusters complete, farthest register 21.3 um | met |
| clock-pin slew at TT | at most 60 ps (sign-off), at most 54 ps (target) | 42.1 ps | met |
| slew at every pin of the tree, SS | at most 90 ps | 82.4 ps at `clkbuf_leaf_21_u_control.u_regs.staging_clk/A` (r23: 98.2 ps) | met |
| register latency spread | at most 60 ps at SS | 51.4 ps (r23: 60.7 ps) | met |
| SRAM clock lead on its feeding registers | ahead at SS and FF, at most 40 ps at SS | 21.7 to 34.4 ps at SS, 11.5 to 24.1 ps at FF (r23: up to 46.9 ps at SS) | met |
| port registers from the mean arrival | within 41.65 ps (sign-off), 37.65 ps (target) | 30.9 ps at SS, 14.4 ps at FF | met |
| power, SS, sustained workload | reported beside release 1.3's 29.5 mW (estimate) | 30.1 mW | estimate |
| static IR drop | the block's own drop at most 1% per rail, its share of the chip's 3% | 0.77% (VSS), 0.54% (VDD) | met |
| routing, DRC, LVS | clean | no router marker, no judged DRC marker (92 of 459 windows), LVS clean; the SRAM cells are black boxes | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 28 of 30 and 19 of 20 | met |
| timing models | never optimistic against block STA (5 ps), within 22 ps of flat timing | 1.43 to 2.61 ps over block STA, 1.78 to 11.65 ps under flat timing in the test parent | met |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS fcp_1200: 30 passed` in one `make signoff` run, whose own scripts passed with nothing pending; `--record` renewed `runs/signoff.csv` | met |

The trial r18 (`runs/r18_trial_833.rst`) gave each lever its budget, and the
one RTL change so far is the centroid decision (commit 45b5be1): both
quotients are clamped to an origin while the remainder's sign is found, in the
same cycle, which took the path into `tracked_x` from 16 cells to 11. The
tree stage balances the trees on its placement estimate, and spreads the
delay buffers of a pin far from its net along the way to it; the ECO stage,
on the routed extraction, trims SRAMs that lead their feeding registers by
more than 36 ps (the 40 ps target less an allowance for the reroute), a delay
buffer a round, and repairs setup to 45 ps and hold to 12 ps before it routes
the whole block again. Run r25's clock tree meets every target of the own
`clock_tree` check, and `signoff/pending` is empty.

### Release 1.3 (1.125 GHz)

Release 1.3's SRAM setup and hold checks were timed without the derate. Its
constraints derate only the SRAM macros' delay arcs (clock to `rd_out`), so
the library setup and hold times of every SRAM input stayed at their typical
50 ps at SS and at FF, and its setup and hold figures below rest on that.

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

### Changes since release 1.3 (towards release 2.0)

Release 1.3 is commit c9fbb87 (release run r17). These changes are of the
grade's development runs r18 to r25 and are not released.

- The grade's own files: `designs/fcp_1200.json` (the bench at 0.833 ns),
  `constraints/fcp_1200_func.sdc` and `constraints/fcp_1200_shift.sdc` (period
  and one-period bounds from `set clk_period 833`), `signoff/fcp_1200.toml`,
  `build/fcp_1200`, `views/fcp_1200/` and the `fcp_1200` rows of
  `runs/signoff.csv` (commits 420589f, 769f89c, b4d594e). Synthesis maps ABC to
  the period less 139 ps.
- The centroid decision clamps both quotients while the remainder's sign is
  found (commit 45b5be1), the path shown by the trial r18 and listed as R21 in the design review.
- The clock tree stage of the grade (commits 3ea8f6a, 37a59a6): M5 clock-wire
  estimate, clock port buffers, slew bars over the whole tree with splits of
  wire-bound nets, SRAM gate tap chains, SRAM leads on their feeding
  registers, and port registers as a target.
- The own checks read the grade's database (commit 4456c95): the floorplan
  check holds the 70% placed ceiling and reports the starting utilization in
  place of the 53% rule, the SLVT share is counted from synthesis on, the LEF
  footprint and pin table are held to release 1.3's, and the clock-tree check
  adds the port registers and the slew at every pin of the tree. The hand-off
  SDC names the register nearest the mean at SS and FF together (commit
  d43ccb5).
- The interface states the ring response window of each grade (k+5 to k+7 at
  833 ps), and the specification and integration notes have a section on the
  grade (commit 7636388).
- `make signoff` and CI build the grade; `make release-1.3` builds release 1.3
  from its commit.
- The SRAMs' library setup and hold times carry the 10% derate of a
  typical-only view in both modes of the grade and in the test parent
  (commit 9f3ac7c), and the grade's locked static drop bar is the block's 1%
  (commit 16f32fc).
- The clock tree stage cuts a wire-bound net where the larger part spans
  least, gives the other nets of a split net's group a level buffer, and
  moves a register over 40 um from its leaf buffer to a nearer leaf of its
  own group (commit fa05a51). The ECO stage trims SRAM leads over 40 ps
  between gate and SRAM and repairs hold to 12 ps (commit 88ee1f2); its move
  of far clock sinks (commit 6ac21da) is no longer in the build.
- The own `clock_tree` check holds each listed miss to its listed figure
  (commit a26cefe).
- The clock tree stage spreads the delay buffers of a pin more than 20 um
  from the nearest other pin of its net along the way from that pin (the
  98.2 ps pin of run r23), and the ECO stage trims an SRAM lead a delay
  buffer a round, reading the leads again after each (commit a6997f9), while
  it is over 36 ps at SS (commit 51edd27). Run r25 met every target of the
  own `clock_tree` check, whose listed figures now equal its targets, and
  the check's row left `signoff/pending` (commit bcff5de).
- The interface, specification and integration notes state the cycles at the
  pins after resets, around a start of frame and of the status and counter
  changes, the master's rules after resets, and that `fcp.gds` holds the
  SRAM cells empty (commit 247810f).
- Release 1.3's metal-only ECO scripts are back in `flow/`, unreferenced
  (commit 1033896).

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
installed tools. It runs the sign-off command's function checks on the
grade's configuration (`signoff run signoff/fcp_1200.toml --only
lock,design,bench,mutants,coverage`, the locked bench at 0.833 ns), the flow
from synthesis through scan stitching at 833 ps with the design, floorplan
and negative checks (`make flow-ci`), `signoff run --early` on the stitched
placement, the four-state reset run, and the mutants of
`STATUS.under_floor_seen` with their negative case (`make mutants-status`).
On a clean clone with an empty HOME and an emptied environment (PATH only),
`.ci/run` passed in 822 s (14 minutes) at 4 threads (commit 07f3b16; the
later commits change only the README).
`tb/run.sh` builds and runs the bench alone.

`make signoff` builds the grade from synthesis to GDS in `build/fcp_1200/flow`,
builds and checks the hand-off views (`make handoff`), runs `signoff run
signoff/fcp_1200.toml` with every check and then the project's own scripts
(`checks/own.sh`): flop fanout after routing, the SLVT share in the
synthesized netlist and in the final database, outline and placed
utilization, the floorplan and chain check, the LEF footprint and pin table
against release 1.3's, the four-state reset run, the scan shift simulation of
all 16 chains on the final netlist, the spare cells, the clock-tree figures
(spread, SRAM lead, port registers, clock-pin slew at TT, slew at every pin
of the tree at SS), the latency figures against the specification, and the
negative case of each. An own miss passes only under its key in
`signoff/pending`. The thread count is pinned by `NUM_THREADS` (8), at which
a run repeats exactly, and the build keys record it, so a run at another
count rebuilds every stage. `make pictures` draws the final placement by unit.

The build folder's stages are keyed by the content of their inputs, not by
dates, so a stage is redone only when a script, a setting or its input
database changes.

## Hand-off views

`make handoff` builds the views of the hard macro from the grade's final
database into `build/fcp_1200/handoff` and checks that they agree with the pin table of the
integration notes and with each other (`checks/views.py`, with its negative
cases).

| view | file |
|---|---|
| layout, with fill; the seven SRAM cells empty, since the kit has no layout for them | `fcp.gds` |
| abstract | `fcp.lef` |
| netlist for timing and simulation, and with supply pins for LVS | `fcp.v`, `fcp_pg.v` |
| timing models of `func` at SS and FF, and of `shift`: latest arcs, and earliest arcs for hold | `fcp_ss.lib`, `fcp_ff.lib`, `fcp_shift_ss.lib`, `fcp_shift_ff.lib`; `fcp_ss_early.lib`, `fcp_ff_early.lib`, `fcp_shift_ss_early.lib`, `fcp_shift_ff_early.lib` |
| parasitics at SS and FF | `fcp_ss.spef`, `fcp_ff.spef` |
| constraints of each mode, standing alone | `fcp_func.sdc`, `fcp_shift.sdc` |

`make handoff` also times a test parent with a register on every port bit,
once with the models and once flat with the netlist and parasitics. The LEF
and the four functional models of the grade are committed in `views/fcp_1200/`
as reference copies, and the sign-off run holds the ones just built to them.
`views/fcp.lef` and the models beside it are release 1.3's, and the views
check holds the grade's LEF and pin table to that LEF. The
integration notes (`doc/integration.rst`) give the pins, clocks, resets, port
budgets, scan, power and routing rules for the chip team.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fcp` |
| `model/` | the bit-exact frame-level reference model |
| `tb/` | the self-checking top-level bench and its SRAM models |
| `designs/` | the design file of the 1.2 GHz grade |
| `constraints/` | SDC of the modes `func` and `shift`, for each grade |
| `flow/` | Yosys and OpenROAD stage scripts, the flow settings, the grade's ECO stages (`eco.tcl`, `eco_vt.tcl`, `eco_vt_apply.tcl`), the hand-off stages, the move of far clock sinks that the ECO of run r22 made (`eco_clock_sinks.tcl`, which runs at commit 6ac21da), and release 1.3's metal-only ECO scripts (the other `eco_*`, which run at commit c9fbb87) |
| `checks/` | the project's own sign-off scripts and their negative cases |
| `signoff/` | sign-off configuration of each grade and the locked limits |
| `views/` | reference copies of the LEF and the functional Liberty models, release 1.3's and the grade's (`views/fcp_1200/`) |
| `tests/cases/` | the project's own test inputs: the broken inputs of the negative cases and the test parent of the hand-off models |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and run records |

## Tools

The project needs the installed `signoff` command (the sign-off; only its
SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, jq, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Open items

Of the 1.2 GHz grade (release 2.0 not built):

- No release run yet. Release 2.0 must be built once from a fresh clone with an empty build folder (`make signoff`, `signoff run signoff/fcp_1200.toml --release`, `make handoff`, `--record`); the figures above are of the development run r25, whose `make signoff` ended in SIGNOFF PASS with the own scripts passing and nothing pending.
- The ECO stage still repairs to 45 ps and routes the whole block again. Its SRAM trim counts on the timer's reading of new nets that the extraction does not hold; in run r25 the first delay buffer of a trim moved the lead by 0.3 ps on the timer and the second by 15.4 ps, and the reroute then took another 1.4 and 2.2 ps. The tree stage's estimate still reads the long top nets slower than the routed wires: the ungated registers, brought to the group mean on the estimate, come 19.8 ps after the register mean on r25's routed wires. The stage that routes only the nets that it touched did not converge and is not in this tree. The repair times a new load on a routed net without that net's wire, so clock edits there are kept to new short nets.
- Shallower matching chains ahead of the ungated registers were not built (10 delay buffers on the way to the ungated registers).
- `make release-1.3` was not run in this tree; release 1.3's own commit built it in release run r17.
- The pixel and ring timings of the grade rest on typical-only SRAM views, so their arcs and their setup and hold checks carry 10% derate, and the power and drop figures are estimates.
- `fcp.gds` holds the five `fakeram7_256x256` and the two `fakeram_32x46` cells as empty cells, since the kit has no layout for them, and the sign-off's DRC and LVS treat them as black boxes: the chip supplies their layouts and checks DRC and LVS across their edges.
- DRC ran on the windows that the sign-off command draws (92 of 459); the others are not checked.
- Three mutants survive each sign-off run: 15, 30 and 96 in r25's. Mutant 30 was shown equal to the RTL in release 1.1, and 15 and 96 are discussed in `runs/r08_closure.rst`. Mutant 21 (`u_centroid.product_valid` stuck at 1 in `product_valid && product_start`, in the logic of `sum_rows_owed`) has no better test yet, since the bench is locked for this grade.
- With `scan_en` at 1, OpenSTA clocks only the registers behind no clock gate, so the shift mode's timing covers 340 of 6,974 compute-domain registers (read on run r19's hand-off netlist).
- The hand-off models hold within 22 ps of flat timing only when the parent drives `clk`, `ring_clk`, `s_axis_tvalid` and `ring_in_valid` with a `BUFx12f` or stronger (integration notes, section Timing models). `fcp_pg.v` has not been through LVS against `fcp.gds`.

Of release 1.3, as it was released (`runs/r17_release.rst`): the ECO's other paths lose up to 27.9 ps at SS against release 1.2 (target 5 ps, three attempts), the register latency spread is 68.0 ps and `u_gain_ram3` leads by 49.9 ps, the new flop `under_floor_seen` is in no scan chain, and its SRAM setup and hold checks were timed without the 10% derate.

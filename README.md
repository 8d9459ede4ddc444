# fcp: frame conditioning pipeline

`fcp` is the pixel pipeline of a ptychography detector readout ASIC, built as one
flat ASAP7 hard macro clocked at 1.125 GHz. It takes 256 x 256 frames of photon
counts on a 128-bit AXI4-Stream, corrects each pixel for gain, interpolates masked
pixels, tracks the beam center, crops a window around it, bins it 2 x 2 and sends
`2*sqrt(S + 3/8)` of every bin on a 64-bit stream. Settings, gain tables and maps
arrive on a 16-bit register ring clocked at 200 MHz. Seven SRAM macros hold the
mask map, four gain-code maps and the binning row.

![final placement by unit](runs/r08_units.png)

Final placement of run r08 by unit: frame checker dark blue, map slices cyan,
gain green, interpolation orange, centroid red, crop purple, bin brown, square
root pink, output olive, register ring and register file ochre, cells of no
unit light grey. The five map SRAMs (grey, outlined) stand along the north edge,
the two bin SRAMs in the east part of the logic band. Black marks are pins:
pixels enter on the west edge, bins leave on the east edge, and the clocks,
resets, ring and scan ports are on the south edge. The routed metals are in
`runs/r08_route.png`.

## Status

This is **release 1.0** of the block, commit 86ce410, and it is **signed off**:
the release run r10 built that commit from a fresh clone with an empty build
folder, `make signoff` ended in `SIGNOFF PASS fcp: 30 passed` with the own
scripts passing, `signoff run signoff/fcp.toml --release` passed its release
bars, and `make handoff` built every view (record `runs/r10_release.rst`).
The RTL is frozen (see the specification, section Pipeline and latency, for
the exact latencies, and section Physical plan for the outline).

| target | specification | measured (r10, commit 86ce410) | state |
|---|---|---|---|
| compute clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | setup +20.1 ps at SS, +216.3 ps at TT | met |
| hold, every corner and mode | not negative | +4.9 ps (FF) | met |
| frame interval, sustained workload | at most 8,224 cycles | 8,224 | met |
| pixel latency | exactly 25 cycles, the longest bin (frozen) | 25; 24 for a bin, 25 for the earlier bins of a split beat | met |
| tracked origin after a frame's last beat | at most 30 cycles | exactly 23, RTL assertion in every bench run | met |
| die area | 43,397 to 43,398 um2 (frozen outline) | 43,397.5 um2 | met |
| placed cells | about 65,000 (corrected plan; 50,000 in the first plan) | 68,843 with the clock tree and hold buffers, plus taps | met |
| power, SS, sustained workload | (estimate; 4 mW assumed per map SRAM, 1 mW per bin SRAM) | 29.3 mW, of it 24.3 mW in the SRAMs | estimate |
| SLVT share | at most 28% of cells | 6.56% (own check) | met |
| flop fanout after routing | at most 24 | 19 (own check) | met |
| clock-pin slew at the typical corner | at most 60 ps | 58.1 ps | met |
| static IR drop | at most 3% per rail | 1.02% | met |
| routing, DRC, LVS | clean | no router marker, no judged DRC marker, LVS clean | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100% (two arms excluded with reasons); 28 of 30 and 19 of 20 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars passed | met |

The table of runs is `runs/runs.rst`. Run r08 (`runs/r08_closure.rst`) gives
the read-back paths, the clock tree reading and the tests behind this release.

Outline (frozen): die 260.928 x 166.32 um, core 256.608 x 162.0 um.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after it has checked the
installed tools. It runs the sign-off command's function checks
(`signoff run signoff/fcp.toml --only lock,design,bench,mutants,coverage`),
the flow from synthesis through scan stitching with the design, floorplan and
negative checks (`make flow-ci`), `signoff run --early` on the stitched
placement and the four-state reset run. On a clean clone with an empty HOME
it took 11 minutes at 4 threads (commit 86ce410). `tb/run.sh` builds and runs
the bench alone.

`make signoff` builds everything from a clean checkout to GDS, builds the
hand-off views (`make handoff`), runs `signoff run signoff/fcp.toml`
with every check and then the project's own scripts (`checks/own.sh`): flop
fanout after routing, SLVT share, outline and utilization, the floorplan and
chain check, the four-state reset run, the scan shift simulation of all 16
chains on the final netlist, the clock-tree figures with the SRAM clock lead,
the latency figures against the specification, and the negative case of each.
An own miss passes only under its key in `signoff/pending`. The thread count
is pinned by `NUM_THREADS` (8), at which a run repeats exactly: the release
run's netlists equal those of run r08b. In the release run it took 1 hour 53 minutes at 8 threads,
16.2 GB at the peak (`runs/r10_release.rst`). `make pictures` draws the layout
pictures.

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
| timing models of `func` at SS and FF, and of `shift` | `fcp_ss.lib`, `fcp_ff.lib`, `fcp_shift_ss.lib`, `fcp_shift_ff.lib` |
| parasitics at SS and FF | `fcp_ss.spef`, `fcp_ff.spef` |
| constraints of each mode, standing alone | `fcp_func.sdc`, `fcp_shift.sdc` |

The LEF and the two functional models are committed in `views/` as reference
copies, and the sign-off run holds the ones just built to them. The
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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and run records |

## Tools

The project needs the installed `signoff` command (the sign-off; only its
SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, jq, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Open items

- The register file's read-back of the gain table is still the block's worst path before the Vt swaps, met by only 3.4 ps at SS on the ECO's database of the release (-0.4 ps in r08): the address crosses about 100 um of the band and the table's 64-entry multiplexer in one cycle. The answer leg now has 390 ps to spare; registering the address beside the table is the next step (run r09, +23.6 ps on that leg).
- The register latencies spread over 151 ps at SS (r08 and r10), all of it in the 64 gain-entry groups; the other groups lie within 30 ps. Two SRAM gates lead their feeding registers by up to 108 ps, past the 40 ps target.
- Clock-pin slew at TT is 58.1 ps against the 60 ps limit (42.9 ps in r07), since the small gated groups are now driven straight from their gates.
- The SRAM macros have typical-only timing views, so their paths carry 10% derate and the power and drop figures are estimates.
- DRC ran on the windows that the sign-off command draws; the others are not checked.
- Three mutants survive (15, 21, 96); `runs/r08_closure.rst` gives for each why no test at the pins can catch it.
- The hand-off models are nominal (no on-chip variation, one clock-to-output arc for each output) and `fcp_pg.v` has not been through LVS against `fcp.gds`; the integration notes list the margins the parent must add.

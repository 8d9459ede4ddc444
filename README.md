# fcp: frame conditioning pipeline

`fcp` is the pixel pipeline of a ptychography detector readout ASIC, built as one
flat ASAP7 hard macro clocked at 1.125 GHz. It takes 256 x 256 frames of photon
counts on a 128-bit AXI4-Stream, corrects each pixel for gain, interpolates masked
pixels, tracks the beam center, crops a window around it, bins it 2 x 2 and sends
`2*sqrt(S + 3/8)` of every bin on a 64-bit stream. Settings, gain tables and maps
arrive on a 16-bit register ring clocked at 200 MHz. Seven SRAM macros hold the
mask map, four gain-code maps and the binning row.

![placed layout, coloured by unit](runs/r02_place.png)

Placed layout of run r02 (grey boxes are the SRAM macros; green gain, orange
interpolation, red centroid, purple crop, brown bin, pink square root, dark grey
register ring; light grey cells have no unit name in the flat netlist).

## Status

The design is **not signed off**. The RTL, the bench and the flow through
placement exist at full size; clock tree, routing, GDS and the full sign-off run
have not been done yet. The figures below are from run r02 unless stated.

| target | specification | measured | state |
|---|---|---|---|
| compute clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | placed WNS +10.7 ps, ideal clocks (r02) | met at placement; tree and routing not done |
| frame interval, sustained workload | at most 8,224 cycles | 8,224 (`signoff run --only lock,design,bench,mutants` on the final bench) | met on RTL |
| pixel latency | at most 33 cycles | 25 (same run); 24 for aligned windows | met on RTL |
| tracked origin after a frame's last beat | at most 30 cycles | 23 by design; RTL assertion in every bench run | met on RTL |
| placed cells | about 50,000 (plan) | 67,280 plus 4,299 taps (r02) | over the plan, see runs/r01 |
| SLVT share | at most 28% of cells | 5.9% (r02) | met at placement |
| flop fanout after routing | at most 24 | 18 at placement (r02); not routed | open |
| static IR drop | at most 3% per rail | not run | open |
| sign-off | SIGNOFF PASS | lock, design, bench and mutants pass (26 of 30 and 17 of 20 caught); early passes on the placed design; nothing else run | open |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fcp` |
| `model/` | the bit-exact frame-level reference model |
| `tb/` | the self-checking top-level bench and its SRAM models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD stage scripts and the flow settings |
| `checks/` | the project's own checks (four-state reset run) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and run records |

## Tools

The project needs the installed `signoff` command (the sign-off; only its
SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Running

The test command, which CI runs from a clean checkout:

    make ci

It runs `signoff run signoff/fcp.toml --only lock,design,bench,mutants`, the flow
through global placement with its design, floorplan and negative checks,
`signoff run --early` on the globally placed database and the four-state reset
run. `make report` continues to detailed placement and writes the timing, area,
fanout and Vt reports to `build/flow/reports/`. The thread count is pinned by
`NUM_THREADS` (8).

CI takes about 12 minutes: 3.5 for the sign-off function checks (bench and
mutants), 7 for the flow through global placement with its checks, and the rest
for the early sign-off and the four-state run. `tb/run.sh` builds and runs the
bench alone.

## Open items

- Mutant survivors remain in the framer's start-of-frame tag, a bin-ram clock gate, two centroid divider bits, the `FRAMES_HI` shadow, the drain timer constant and the ring's link-ready term; they want sharper tests.
- `REACH` is still 6. The size rule of the plan points to 4 (see `runs/r01_trial_placement.rst`).
- The placed design is 67,280 cells, well over the planned 50,000; the plan's size is to be corrected.
- No clock tree, routing, GDS, hand-off views or full sign-off run yet; no hold, fast-corner, IR-drop or DRC figure exists.
- Scan flops are swapped in at placement, but no chain is stitched and no shift simulation exists yet.
- Coverage is not measured yet.

# fcp: frame conditioning pipeline

`fcp` is the pixel pipeline of a ptychography detector readout ASIC, built as one
flat ASAP7 hard macro clocked at 1.125 GHz. It takes 256 x 256 frames of photon
counts on a 128-bit AXI4-Stream, corrects each pixel for gain, interpolates masked
pixels, tracks the beam center, crops a window around it, bins it 2 x 2 and sends
`2*sqrt(S + 3/8)` of every bin on a 64-bit stream. Settings, gain tables and maps
arrive on a 16-bit register ring clocked at 200 MHz. Seven SRAM macros hold the
mask map, four gain-code maps and the binning row.

![routed layout, signal metals](runs/r05_route.png)

Routed layout of run r05, M2 to M7 (blue M2, green M3, orange M4, red M5, purple
M6, yellow M7). The five map SRAMs stand along the north edge, the two bin SRAMs
in the east part of the logic band.

## Status

The design is **not signed off**. The full design is routed to GDS and the
RTL is frozen (see the specification, section Pipeline and latency, for the
exact latencies, and section Physical plan for the outline). The last full
sign-off run is r05 at commit 97b2c5d's flow plus the ECO stage's first form,
stopped before its incremental route; its open items stand in
`signoff/pending`.

| target | specification | measured | state |
|---|---|---|---|
| compute clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | setup -28 ps at SS on 20 register-file endpoints, +219 ps at TT (r05) | open, ECO stage |
| hold, every corner and mode | not negative | -14 ps at SS on one `scan_in` path, -1.6 ps at FF on 3 (r05) | open, ECO stage |
| frame interval, sustained workload | at most 8,224 cycles | 8,224 (r05 sign-off, bench) | met |
| pixel latency | at most 33 cycles | exactly 24, and 25 for the earlier bins of a split beat (r05, bench) | met |
| tracked origin after a frame's last beat | at most 30 cycles | exactly 23, RTL assertion in every bench run | met |
| placed cells | about 65,000 (corrected plan) | 69,002 with the clock tree and hold buffers, plus taps (r05) | met |
| SLVT share | at most 28% of cells | 6.7% (own check on r04's final database) | met |
| flop fanout after routing | at most 24 | 18 (own check on r04's final database) | met |
| clock-pin slew at the typical corner | at most 60 ps | 49.6 ps (r05) | met |
| static IR drop | at most 3% per rail | 0.84% (r05) | met |
| routing, DRC, LVS | clean | 0 router markers, 0 judged DRC markers, LVS clean (r05) | met |
| sign-off | SIGNOFF PASS | FAIL: 27 checks pass, slack and electrical (7 pins over the 320 ps slew limit) fail (r05) | open |

Outline (frozen): die 260.928 x 166.32 um, core 256.608 x 162.0 um.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fcp` |
| `model/` | the bit-exact frame-level reference model |
| `tb/` | the self-checking top-level bench and its SRAM models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD stage scripts and the flow settings |
| `checks/` | the project's own sign-off scripts and their negative cases |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and run records |

## Tools

The project needs the installed `signoff` command (the sign-off; only its
SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Tools

The project needs the installed `signoff` command (the sign-off; only its
SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Running

The test command, which CI runs from a clean checkout:

    make ci

It runs `signoff run signoff/fcp.toml --only lock,design,bench,mutants,coverage`,
the flow through scan stitching with its design, floorplan (including the scan
chains) and negative checks, `signoff run --early` on the stitched placement and
the four-state reset run. CI takes about 12 minutes at 6 threads. `tb/run.sh`
builds and runs the bench alone.

`make signoff` builds everything from a clean checkout to GDS (about 90 minutes
at 8 threads, 19 GB), runs `signoff run signoff/fcp.toml` with every check and
then the project's own scripts (`checks/own.sh`): flop fanout after routing,
SLVT share, outline and utilization, the floorplan and chain check, the
four-state reset run, the scan shift simulation of all 16 chains on the final
netlist, the latency figures against the specification, and the negative case
of each. An own miss passes only under its key in `signoff/pending`. The thread
count is pinned by `NUM_THREADS` (8). `make pictures` draws the layout pictures.

The SDC sets no clock slew limit, so no own script reads clock-tree slews; the
60 ps limit at the typical corner is judged by the sign-off command.

## Open items

- Setup (-28 ps at SS), hold (-14 ps at SS, -1.6 ps at FF) and 7 slew pins remain after routing in r05. The ECO stage (`flow/eco.tcl`) repairs them on extracted parasitics; its incremental route failed, and it now routes the whole block again.
- Mutant survivors (2 of 30, 2 of 20 in control logic) want sharper tests: an inverted clock on one gain entry gate, a redundant product start, one carry group of the centroid's y sign test, the frame count above 65,535 and the drain timer's constant.
- Coverage leaves 2 lines and 2 branches: a constant-count branch of the centroid's compressor and the staging register's last else, reachable only with `scan_en` high.
- The SRAM macros have typical-only timing views, so their paths carry 10% derate and the power and drop figures are estimates.
- DRC ran on 92 of the die's 459 windows, as the sign-off command draws them.
- Stray beats while disabled are not counted, a `tuser` and `tlast` in mid-frame count two aborts, and the drained cycle is not given exactly in the specification.

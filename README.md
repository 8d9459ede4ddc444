# fcp: frame conditioning pipeline

`fcp` is the pixel pipeline of a ptychography detector readout ASIC, built as one
flat ASAP7 hard macro clocked at 1.125 GHz. It takes 256 x 256 frames of photon
counts on a 128-bit AXI4-Stream, corrects each pixel for gain, interpolates masked
pixels, tracks the beam center, crops a window around it, bins it 2 x 2 and sends
`2*sqrt(S + 3/8)` of every bin on a 64-bit stream. Settings, gain tables and maps
arrive on a 16-bit register ring clocked at 200 MHz. Seven SRAM macros hold the
mask map, four gain-code maps and the binning row.

![routed layout, signal metals](runs/r07_route.png)

Routed layout of run r07, M2 to M7 (blue M2, green M3, orange M4, red M5, purple
M6, yellow M7). The five map SRAMs stand along the north edge, the two bin SRAMs
in the east part of the logic band.

## Status

The design is **signed off**: `signoff run signoff/fcp.toml` ends in
`SIGNOFF PASS fcp: 28 passed` on run r07 (`runs/r07_signoff.txt`), the flow of
the commit that adds that record. The RTL is frozen (see the specification,
section Pipeline and latency, for the exact latencies, and section Physical plan
for the outline). Nothing stands in `signoff/pending`.

| target | specification | measured (r07) | state |
|---|---|---|---|
| compute clock | 889 ps at SS, 5% OCV, 27 ps uncertainty | setup +15.1 ps at SS, +226 ps at TT | met |
| hold, every corner and mode | not negative | +4.4 ps (FF) | met |
| frame interval, sustained workload | at most 8,224 cycles | 8,224 | met |
| pixel latency | at most 33 cycles | exactly 24, and 25 for the earlier bins of a split beat | met |
| tracked origin after a frame's last beat | at most 30 cycles | exactly 23, RTL assertion in every bench run | met |
| placed cells | about 65,000 (corrected plan; 50,000 in the first plan) | 69,023 with the clock tree and hold buffers, plus taps | met |
| SLVT share | at most 28% of cells | 6.8% (own check) | met |
| flop fanout after routing | at most 24 | 18 (own check) | met |
| clock-pin slew at the typical corner | at most 60 ps | 42.9 ps | met |
| static IR drop | at most 3% per rail | 0.85% | met |
| routing, DRC, LVS | clean | no router marker, no judged DRC marker, LVS clean | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.3%; 27 of 30 and 18 of 20 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met |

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
Verilator, Icarus Verilog, KLayout, jq and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

-early` on the stitched placement and
the four-state reset run. CI takes about 15 minutes at 6 threads. `tb/run.sh`
builds and runs the bench alone.

`make signoff` builds everything from a clean checkout to GDS (about 100 minutes
at 8 threads, 16 GB at the peak), runs `signoff run signoff/fcp.toml` with every check and
then the project's own scripts (`checks/own.sh`): flop fanout after routing,
SLVT share, outline and utilization, the floorplan and chain check, the
four-state reset run, the scan shift simulation of all 16 chains on the final
netlist, the latency figures against the specification, and the negative case
of each. An own miss passes only under its key in `signoff/pending`. The thread
count is pinned by `NUM_THREADS` (8). `make pictures` draws the layout pictures.

The SDC sets no clock slew limit, so no own script reads clock-tree slews; the
60 ps limit at the typical corner is judged by the sign-off command.

## Open items

- The SRAM macros have typical-only timing views, so their paths carry 10% derate and the power and drop figures are estimates.
- DRC ran on 92 of the die's 459 windows, as the sign-off command draws them; the other windows are not checked.
- Setup margin is thin (+15 ps at SS) on the register file's read-back paths, which cross the band to the south pins; a new route moved them by up to 40 ps between runs.
- Mutant survivors (3 of 30, 2 of 20 in control logic) want sharper tests, among them an inverted clock on one gain entry gate, one carry group of the centroid's y sign test, the frame count above 65,535 and the drain timer's constant.
- Coverage leaves 2 lines and 2 branches: a constant-count branch of the centroid's compressor and the staging register's last else, reachable only with `scan_en` high.
- Stray beats while disabled are not counted, a `tuser` and `tlast` in mid-frame count two aborts, and the drained cycle is not given exactly in the specification.

=====================================================================
r21 and r22: the grade with the SRAMs' check derate and the 1% drop bar
=====================================================================

Two gaps in the grade's sign-off against its documents were closed by one
layout pass and one sign-off:

- The SRAM macros have a typical view only, and the specification (Clocks
  and modes) signs them off with 10% of on-chip variation. The grade's SDCs
  derated the two macro lib cells with ``-cell_delay`` alone, which in
  OpenSTA moves only their delay arcs (clock to ``rd_out``). The library
  setup and hold times of the 1,436 SRAM input pins stayed at their typical
  values at SS and at FF. Both modes now add ``-cell_check`` 1.10, early and
  late, on both macro lib cells (commit 9f3ac7c).
- The block's share of the static drop is 1% (integration notes, Power), and
  the only bar was the chip's 3%. The locked limits of the grade now hold
  ``ir_drop_pct = 1`` (commit 16f32fc).

Run r21 is the flow of commit 9f3ac7c at 8 threads from synthesis to GDS, in
a build folder of its own; every stage was redone, since the constraints key
synthesis and the floorplan. Run r22 is the flow of commit 6ac21da on r21's
databases: its content keys kept every stage up to detailed routing, and it
redid the ECO stage, the Vt stage, fill and GDS. Sign-off, the hand-off views
and the own checks of r22 ran in the main checkout on the same build folder.

Stage times, from the databases' times (r21): synthesis to the stitched
placement 8 minutes, clock tree 8, global route 12.5, detailed route 28, the
ECO with its full reroute 32, the Vt stage 2.5, fill and GDS under 1; 91
minutes from the start to GDS. r22: the ECO 21 minutes, the Vt stage 2, fill
and GDS under 1. The hand-off views took 25 minutes, the sign-off run 20.

The SRAM checks before and after
================================

``runs/r21_sram_checks.tcl`` reads a database with the grade's SS and FF
libraries, times one SRAM input pin under the constraints before the change
(commit 16f32fc) and after it, and prints the library setup time at SS and
the library hold time at FF from the full path reports. With the sign-off's
extraction it also prints the worst setup and hold slack over every SRAM
input pin under the new constraints. On r21's final database::

    sram_check before pin u_map.u_gain_ram0.u_sram/we_in setup_ss 50.00 hold_ff 50.00
    sram_check after pin u_map.u_gain_ram0.u_sram/we_in setup_ss 55.00 hold_ff 55.00
    sram_check worst setup over 1436 SRAM input pins: 51.78 ps at u_map.u_gain_ram0.u_sram/addr_in[5] (slow)
    sram_check worst hold over 1436 SRAM input pins: 1.39 ps at u_map.u_gain_ram2.u_sram/wd_in[127] (fast)

Every SRAM setup and hold requirement is 5 ps longer than before. The SRAM
inputs keep positive hold at FF with the margin that the documents state,
and the worst of them is the block's worst hold path (+1.39 ps at FF, with
the 8 ps hold uncertainty). The flow repairs hold on the same constraints, so
the repair at the clock tree stage (1,959 hold buffers, against 1,931 in
r20) and the ECO already allowed for the 5 ps.

Timing through the flow (r21)
=============================

::

    stage             first reading (SS)             after repair
    clock tree         -85.8 ps (SRAM gate ENA)      +10.0 ps, 325 cells resized, 1,959 hold buffers
    global route       -64.6 ps, hold -18.8 ps       +8.9 ps, 1,104 cells resized, 189 hold buffers
    routed, extracted  -31.8 ps, hold -18.4 ps       +44.8 ps on the estimate, 1,121 cells resized, 16 slew buffers, 47 hold buffers
    after the reroute  +35.0 ps, hold +1.4 ps        no Vt swap needed at 15 ps

The full reroute took 9.8 ps of the repair's margin (31 ps in r20, 9.1 ps in
r19). The sign-off extraction reads the same figures: setup +34.98 ps at SS
and hold +1.39 ps at FF.

r21 at sign-off
===============

``make signoff`` (in the main checkout, on r21's build folder, with the
views of r21 committed as the grade's references)::

    figures: bench_frame_cycles=8224 bench_latency_cycles=25 synth_cells=63880 die_area_um2=43398
      core_area_um2=41570 cell_area_um2=9192.1 wire_length_um=5.2432e+05 power_mw=30.155 period_ns=0.833
      setup_slack_ns=0.03498 hold_slack_ns=0.001393 timed_endpoints=31522 exceptions=18
      excepted_endpoints=232 max_delays_ns=0.833
    SIGNOFF FAIL fcp_1200 (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, faults

Every check passed but ``clocks``, among them ``ir`` against the 1% bar
(0.79% on the worse rail), ``slack``, ``sdc`` (which reads the new derates)
and ``rebuilt``. ``clocks`` failed on two pins in each mode::

    slew/func/TT  67.596 ps (at most 60), u_map.out_mask[6]_reg/CLK; 2 of 7214 pins over

The tree builder had clustered ``u_map.out_mask[6]_reg`` and
``u_map.out_tag[4]_reg`` with fourteen registers about 75 um away, on
``clknet_leaf_88_pipeline_clk``, and the router took that leaf mostly on M2
and M3 (56 M2 and 42 M3 segments, one on M5). The tree stage judges a leaf's
slew on its M5 estimate, where the net stayed under its 70 ps bar. Routed,
the two pins read 78.7 ps at SS and 67.6 ps at TT, the other fourteen 53 to
55 ps at SS. The own clock-tree check of r21 was not run, since ``make
signoff`` stops at the sign-off's verdict.

The ECO of r22
==============

The ECO stage reads the routed extraction, so the fix went there (commit
6ac21da): each register whose clock-pin slew at SS is over 62 ps moves to
the nearest leaf that drives only registers, has fewer than 24 loads, whose
buffer lies within 20 um, and whose registers arrive within 16 ps of its
own. The routed pins read 0.86 times their SS slew at TT in r21, so 62 ps at
SS stays under the 54 ps target at TT. The move comes after
``global_route -start_incremental``, so both leaves get new guides before
the full reroute. From r22's ECO log::

    clock sink u_map.out_mask[6]_reg/CLK: 78.6 ps at SS, arrival 368.9 ps, moves from clknet_leaf_88_pipeline_clk to clknet_leaf_89_pipeline_clk (3.4 um, mean 375.1 ps)
    clock sink u_map.out_tag[4]_reg/CLK: 78.3 ps at SS, arrival 368.7 ps, moves from clknet_leaf_88_pipeline_clk to clknet_leaf_89_pipeline_clk (8.1 um, mean 375.1 ps)
    clock sinks moved: 2

No other register was over 62 ps; the clock pin of the register file's gate
(69.3 ps at SS) lies within the limit at TT and is not a register. The rest
of the ECO is r21's: 1,121 cells resized, 16 slew buffers, 48 hold buffers,
repair to +44.8 ps on the estimate, router markers 0, and after the reroute
+35.0 ps at SS and +2.8 ps hold on OpenROAD's extraction, with no Vt swap.

r22 at sign-off
===============

``make signoff`` in the main checkout (commit 3ee713e, whose flow inputs are
those of 6ac21da), with r22's views committed as the grade's references::

    figures: bench_frame_cycles=8224 bench_latency_cycles=25 synth_cells=63880 die_area_um2=43398
      core_area_um2=41570 cell_area_um2=9192.2 wire_length_um=5.2426e+05 power_mw=30.152 period_ns=0.833
      setup_slack_ns=0.034981 hold_slack_ns=0.00283 timed_endpoints=31522 exceptions=18
      excepted_endpoints=232 max_delays_ns=0.833
    SIGNOFF PASS fcp_1200: 30 passed; not applicable: frozen, antenna, levels, faults

``clocks`` passed: clock-pin slew 49.5 ps at TT, port registers 28.2 ps from
the mean at SS (bound 41.65 ps). The static drop is 0.78% on the worse rail
against the 1% bar, the power 30.2 mW at SS (release 1.3: 29.5 mW), hold
+2.83 ps at FF and setup +34.98 ps at SS. Placed cells 70,435 (taps apart),
cell area 9,192 um2, utilization 56.3%. Mutants: 28 of 30 and 19 of 20
caught, survivors 15, 30 and 96 (the sign-off run of r21 drew 15, 21 and 96).
A second run, ``signoff run signoff/fcp_1200.toml --record``, renewed the
grade's rows of ``runs/signoff.csv`` on the same files.

Own checks (r22)
================

``checks/own.sh`` after the sign-off run: fanout (17, at most 24), cell_mix
(SLVT 11.38% at synthesis, 9.43% in the final database), outline (56.33%
placed, at most 70%), floorplan, views (VIEWS PASS; models 1.43 to 2.60 ps
over block STA, 1.79 to 11.40 ps under flat timing in the test parent; LEF
footprint and pin table equal to release 1.3's), fourstate, scan_shift (16
chains), spares (every register within 21.3 um of a complete cluster),
latency and the negative cases passed; ``clock_tree`` is open under its row
in ``signoff/pending``.

The clock tree
==============

The own ``clock_tree`` check of r22 (``build/fcp_1200/checks/clock_tree.txt``)::

    clk register latency spread, SS            85.1 ps                        at most 60 ps                            missed
    SRAM clock lead on feeding registers, SS   15.9 to 44.0 ps                more than 0.0, at most 40 ps             missed
    SRAM clock lead on feeding registers, FF   3.6 to 29.4 ps                 more than 0.0 ps                         met
    register and SRAM clock-pin slew, TT       49.5 ps                        at most 54 ps                            met
    slew at every pin of the trees, SS         80.5 ps                        at most 90 ps                            met
    port registers off the register mean, SS   input 28.2 ps, output 10.6 ps  at most 37.65 ps (5% of 833 ps less 4)   met
    port registers off the register mean, FF   input 15.3 ps, output 7.8 ps   at most 37.65 ps (5% of 833 ps less 4)   met

These runs are the first full flow with the tree stage of commit 37a59a6,
which splits long nets of the tree above the group roots. Against r20 (commit
3ea8f6a): no pin of the tree is over 90 ps now (one at 99.8 ps in r20), but
the spread rose from 65.4 to 85.1 ps. The latest register,
``u_control.u_request_fifo.read_binary[1]`` at 402.1 ps, hangs under
``clock_split_3``, one of the new splits on the ungated tree's second level:
it adds a buffer level, 48.6 ps, under part of a group that the stage had
balanced before the split. The earliest registers (317.0 ps) are in the
pipeline gate's group. The two gain-table SRAMs over 40 ps are the same two
as in r20. The row stays in ``signoff/pending`` with these figures.

=============================================================
r24 and r25: the grade's clock tree inside every one of its targets
=============================================================

Run r23 signed the grade off with three of its own clock-tree targets missed
and listed: the slew at every pin of the trees (98.2 ps at SS against 90 ps),
the SRAM clock lead on the feeding registers (46.9 ps at SS against 40 ps,
worse than r22's 44.0 ps) and the register latency spread (60.7 ps at SS
against 60 ps). Run r24 rebuilds the layout from the clock tree stage with
the flow of commit a6997f9; run r25 is r24 from the ECO stage on, with
the ECO of commit 51edd27. r25 is the grade's layout.

The causes, as read
===================

- The 98.2 ps pin: the group trim of the tree stage gave the register file's
  gate (``u_control.u_regs.u_register_gate.u_icg``) one delay buffer,
  ``clock_trim_1``, and put it beside the gate, as it puts every delay buffer
  beside the pin that it delays. The gate hangs on
  ``clknet_leaf_16_clk``, whose driver ``clkbuf_leaf_16_clk`` stands at
  (155, 141) um and the gate at (183, 70) um: about 100 um of wire from the
  leaf buffer to the delay buffer, read under the stage's bar on the estimate
  and at 98.2 ps on the routed extraction. r21's second slew pass had split
  that net (``clock_split_8``) and r23's did not; why not was not read.
- The SRAM leads: the tree stage's lead window gives an SRAM that leads by
  more than 40 ps on its estimate delay buffers in front of its gate, also
  beside the gate. ``u_gain_ram1``'s gate got two, 28 um from the tap
  buffer that drives them. On the routed extraction before the ECO, three
  SRAMs led by 43 to 50 ps. The ECO of r23 then put one delay buffer between
  each gate and its SRAM, counted at 20 ps a buffer; it took 3 to 4 ps,
  since the first buffer also takes the SRAM's clock pin and its wire off
  the gate. A scratch run of the new ECO trim on r23's routed database
  (``5_2_route.odb`` with its extraction) read, at SS on the timer, 50.1 ps
  for ``u_gain_ram1`` before, 50.3 ps after one buffer and 34.9 ps after two.

What changed
============

- Commit a6997f9, the tree stage (``flow/cts.tcl``): a pin further than
  20 um (``clock_delay_spread``) from the nearest other pin of its net gets
  its delay buffers spread evenly along the way from that pin, in place of
  beside it. In r24 this moved ``clock_trim_1`` to (155, 105) um, between
  the leaf buffer and the gate, and spread ``u_gain_ram1``'s gate buffers
  along its 28 um tap wire; every other delay buffer stayed beside its pin.
- Commit a6997f9, the ECO stage (``flow/eco.tcl``): the SRAM trim
  inserts one delay buffer a round between gate and SRAM and reads the leads
  again, for up to three rounds, while an SRAM leads by more than the
  window, and stops where a buffer would leave the FF lead under the
  window's FF minimum.
- Commit 51edd27, the ECO stage: an SRAM is trimmed while it leads by
  more than the window less 4 ps (``sram_reroute_allowance_ps``), since the
  full reroute after the repair moves the leads as well: r24's
  ``u_gain_ram2`` led by 39.6 ps before its ECO, inside the window and not
  trimmed, and by 40.8 ps after.

The runs
========

Both at 8 threads, in a build folder whose stages up to scan stitching are
those of r21 and r23 (content keys unchanged), so the stitched placement is
r21's. r24 ran the clock tree stage to GDS: tree 8 minutes, global route 12,
detailed route 24, the ECO 25, Vt, fill and GDS 2 (database times). r25 ran
the ECO stage to GDS on r24's route: the ECO 25 minutes, the rest 2.

At the tree stage (estimate), r24: spread 36.5 ps (r23 31.4), SRAM leads
13.6 to 39.8 ps at SS, 1,933 hold buffers; global route repaired setup to
+8.87 ps and hold to +10.00 ps, as in r23.

The own ``clock_tree`` check on r24's routed database before the ECO
(``5_2_route.odb`` with the ECO's extraction) passed every target: spread
52.0 ps, SRAM leads 27.2 to 39.6 ps at SS, slew at every pin of the trees
83.1 ps at SS, clock-pin slew 42.8 ps at TT. Setup read -67.03 ps at SS
there (r23: -28.57 ps), at ``u_control.u_regs.staging[209]_reg/D``; the
ECO's repair brought it to +44.67 ps on the same extraction in both r24 and
r25.

r24's ECO trimmed nothing; its final database failed one target in the own
check: ``u_gain_ram2`` 40.8 ps ahead at SS. Everything else passed (spread
51.3 ps, slew 82.9 ps at SS). r24 was not signed off.

r25's ECO trimmed ``u_gain_ram1`` (38.8 ps) and ``u_gain_ram2`` (39.6 ps)
with two delay buffers each: the first round read 39.1 and 39.3 ps after one
buffer, the second 23.7 and 23.9 ps. It repaired setup to +44.67 ps and hold
to 12 ps with 892 hold buffers, and routed the block again. OpenROAD's
extraction of the final database: setup +36.69 ps at SS, hold +7.01 ps at FF.

The clock tree of r25
=====================

The own ``clock_tree`` check of r25's final database (``CLOCK_TREE PASS``)::

    clk register latency spread, SS            51.4 ps                        at most 60 ps                            met
    SRAM clock lead on feeding registers, SS   21.7 to 34.4 ps                more than 0.0, at most 40 ps             met
    SRAM clock lead on feeding registers, FF   11.5 to 24.1 ps                more than 0.0 ps                         met
    register and SRAM clock-pin slew, TT       42.1 ps                        at most 54 ps                            met
    slew at every pin of the trees, SS         82.4 ps                        at most 90 ps                            met
    port registers off the register mean, SS   input 30.9 ps, output 12.0 ps  at most 37.65 ps (5% of 833 ps less 4)   met
    port registers off the register mean, FF   input 14.4 ps, output 8.0 ps   at most 37.65 ps (5% of 833 ps less 4)   met

Groups (registers, least, mean, greatest ps, midway between early and late
at SS)::

    u_back_gate.u_icg                                 1022 1  330.2  335.3  341.6
    u_control.u_regs.u_register_gate.u_icg             128 1  339.7  341.9  344.1
    u_control.u_regs.u_counter_gate.u_icg               64 1  341.9  343.5  344.6
    u_pipeline_gate.u_icg                             4389 1  333.0  343.6  355.0
    u_control.u_regs.u_staging_gate.u_icg              256 1  340.1  360.9  375.3
    u_gain.g_entry[*] (64 gates, by gate)              768 1  357.1  361.8  366.4
    clk, ungated                                       340 0  349.9  365.9  381.6

The latest register is still ``spare_c58_flop0`` under ``clock_split_3``
(381.6 ps, r23 392.4 ps) and the earliest is in the back gate's group. The
worst tree pin is now ``clkbuf_leaf_21_u_control.u_regs.staging_clk/A``,
82.4 ps at SS. Hold buffers by stage: tree 1,933, global route 176, ECO 892;
3,001 in the final database (r23: 2,910).

Against the figures that the grade held before these runs: spread 51.4 ps
(r23 60.7, listed 65.4), SRAM leads at most 34.4 ps at SS (r23 46.9, r22
44.0), slew at every pin of the trees 82.4 ps (r23 98.2, r22 80.5). With no
clock-tree target missed, the grade lists none: the ``clock_tree`` row of
``signoff/pending`` is gone and the check's listed figures equal its
targets.

Not read
--------

The SRAM leads moved between r23's and r24's routes by more than the spread
buffers explain: ``u_mask_ram``, whose chain did not change, led by 43.9 ps
before r23's ECO and by 33.2 ps before r24's. Its cause was not traced. The
estimate's bias on the long top nets (r23's record) is not mended either: the
group trim brought the ungated registers to 393.6 ps on the estimate against
a group mean of 392.6 ps, and on r25's routed wires they come 19.8 ps after
the register mean (365.9 against 346.1 ps).

Sign-off of r25
===============

The views were rebuilt by ``make handoff`` (``VIEWS PASS``, 26 broken copies
caught) and committed (f42525b) before ``make signoff`` ran on r25's files::

    SIGNOFF PASS fcp_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    OWN CHECKS PASS (0 pending)

Setup +36.69 ps at SS, hold +8.58 ps at FF; clock-pin slew 42.1 ps at TT and
port registers 30.9 ps from the mean (``clocks``); static drop 0.77% on VSS
and 0.54% on VDD; power 30.1 mW at SS; placed cells 71,233, cell area 9,249
um2, utilization 56.5%; DRC on 92 of 459 windows, LVS clean; mutants 28 of 30
and 19 of 20, survivors 15, 30 and 96. ``runs/r21_sram_checks.tcl`` on the
sign-off's extraction: worst SRAM input +43.57 ps setup at SS
(``u_mask_ram`` ``addr_in[5]``; r23 +59.60 ps) and +9.43 ps hold at FF
(``u_gain_ram1`` ``wd_in[16]``). The own scripts: SLVT share 11.38% at
synthesis and 9.48% in the final database, flop fanout 17, every register
within 21.3 um of a complete spare cluster, models 1.43 to 2.61 ps over block
STA and 1.78 to 11.65 ps under flat timing, selftest 26 broken inputs caught.
A second run, ``signoff run signoff/fcp_1200.toml --record``, ran beside the
own scripts on the same files (SIGNOFF PASS, 29 passed, ``record`` not
applicable in a recording run) and renewed the grade's rows of
``runs/signoff.csv`` (df907b6).

A trap met on the way
---------------------

Between r25's GDS and its hand-off, the picture target was started with
``NUM_THREADS=4``. The build keys record the thread count, so it reran
synthesis through the clock tree stage in the build folder before it was
stopped. r25's files were then put back from copies in a fresh folder: r24's
stages up to the route, and r25's ECO, Vt, fill and GDS outputs, with the
keys of the ECO stage on rewritten as ``make`` writes them at 8 threads. Every
stage key was compared with the one ``make`` would write, and all were equal
before ``make handoff`` and ``make signoff`` ran; neither reran a flow stage.
The picture was drawn with the picture scripts directly.

==================================================================
r11: clock tree balanced at its cause, spares, the read-back address
==================================================================

Run r11 is the flow of release 1.1 on the RTL with the read-back address
registered beside the gain table, with the spare cells and the new clock tree
stage, at 8 threads in the working checkout (flow inputs of commit 62e8479).
The release run r12 built the same flow from a fresh clone.

Clock tree: the cause of the gain entries' lateness
====================================================

On the release 1.0 database (``checks/clock_tree.tcl`` and a reading of each
gate's place, its driver and its registers at SS) the 64 gain-table gates sat
where the tree builder put them, on the leaf buffers of the gates' tree
(``clkbuf_leaf_0_clk`` to ``clkbuf_leaf_14_clk``, five gates each), with
their clock pins at 402 to 465 ps, later than the register mean of 399 ps.
Each gate then adds its own delay and the wire to its twelve registers (42 to
48 ps), so its registers came at 442 to 512 ps. The registers themselves lie
close together (the gate's net spans up to 53 x 4 um), and the gates are
within 36 x 13 um. The tree builder treats a gate as a sink with the insertion
delay of the subtree that it built below it, and release 1.0 replaced that
subtree (a root and two leaf buffers) by driving the registers straight from
the gate after the tree was built, so nothing in the tree allowed for the
gate's delay. The group trim could not move them either, since it only moves
a root up single-load buffers and these gates share their leaf buffers.

A second cause of spread was one staging register hung on a branch net
(361.6 ps, 53 ps ahead of its group), and the worst clock-pin slew at TT was
a pipeline leaf net of 17 registers over 62 um, with the gain gates' nets at
48 to 57 ps.

The fix
=======

The clock tree stage now gives the small groups' gates a tree of their own,
tapped from the ungated part of the tree where it arrives early by the gates'
delay and the small tree's own (``flow/cts.tcl``, section Gates of small
groups). Its root is corrected once more after the group trim, against the
mean of the other registers. Leaf nets further than 16 ps from the register
mean get a delay buffer or have their buffer moved up, and a lone register on
a branch net moves to a leaf net near the mean within 20 um. The specification
(Physical plan, Clock tree) lists the steps in order.

Attempts, at the clock tree stage on the placement estimate (SS; the check's
figures, register spread over every ``clk`` register, SRAM lead on the
feeding registers):

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - register spread
     - SRAM lead SS / FF
     - clock-pin slew TT
     - what it showed
   * - release 1.0 (r10, routed)
     - 
     - 151.0
     - 26.6 to 106.3 / 14.3 to 61.5
     - 58.1
     - gain gates on leaf buffers
   * - 1, on r10's placement
     - gates' own tree, SRAM pull-up after it
     - 76.3
     - -23.5 to 50.6 / -28.2 to 20.6
     - not read
     - gain entries within 7 ps of each other but 60 ps late: the SRAM
       pull-up loaded the nets above the gates' tap
   * - 2, r11 placement with spares
     - pull-up first, then the gates' tree
     - 85.2
     - -30.7 to 18.7 / -34.1 to 11.0
     - 129.1
     - gain entries at the mean; spare flops moved to far leaf nets by the
       outlier step (460.9 ps, 143 ps slew)
   * - 3
     - leaf trim, moves within 20 um, ``ICGx5`` SRAM gates
     - 57.8
     - 18.3 to 30.4 / -2.9 to 16.2
     - 49.2
     - every target but the lead at FF of two map SRAMs
   * - 4 and 5
     - window at both corners with further pull-ups, a second trim
     - 89.6, 93.6, 96.9
     - up to 103.8 / met
     - 49.4
     - pull-ups after the balancing load the nets above the register file's
       gates with the long wires to the map SRAMs (those groups 40 to 70 ps
       late); a second trim cannot move a late gate on a shared net
   * - 6, r11
     - attempt 3 with the SRAM aim at 32 ps and no pull-up after the balancing
     - 57.8
     - 18.3 to 30.4 / -2.9 to 16.2
     - 49.2
     - the same tree as attempt 3; the routed figures below differ

Attempts 1 to 5 were stopped at the clock tree stage, so each cost one stage
run and no routing.

Result on the routed database
=============================

``checks/clock_tree.tcl`` on the final database of r11, with the stage
databases for the hold buffers (one corner a session, mode ``func``)::

    clk register latency spread, SS            66.5 ps            at most 60 ps                    missed
    SRAM clock lead on feeding registers, SS   25.1 to 50.3 ps    more than 0.0, at most 40 ps     missed
    SRAM clock lead on feeding registers, FF   8.1 to 24.8 ps     more than 0.0 ps                 met
    register and SRAM clock-pin slew, TT       44.0 ps            at most 54 ps                    met

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r10)
     - r11
   * - register insertion at SS, least / mean / greatest (ps)
     - 361.6 / 398.7 / 512.6
     - 349.7 / 372.1 / 416.2
   * - register insertion at FF, least / mean / greatest (ps)
     - 210.9 / 240.0 / 318.4
     - 209.2 / 222.2 / 251.4
   * - register spread at SS / FF (ps)
     - 151.0 / 107.5
     - 66.5 / 42.2
   * - gain-entry registers at SS (ps)
     - 392.9 to 511.3
     - 406.1 to 414.1
   * - SRAM lead on the feeding registers at SS / FF (ps)
     - 26.6 to 106.3 / 14.3 to 61.5
     - 25.1 to 50.3 / 8.1 to 24.8
   * - worst path skew for setup / hold at SS (ps)
     - 175.0 / 189.0
     - 118.2 / 119.4
   * - clock-pin slew at TT (ps)
     - 58.1
     - 44.0
   * - hold buffers: clock tree, global route, ECO
     - 2,492, 235, 19 (2,746)
     - 1,914, 192, 12 (2,118)

The gain entries now lie within 8 ps of each other, and the hold buffers fell
by 628 with the spread. Two targets stay open, with their best figures in
``signoff/pending``. The register spread of 66.5 ps runs from the pipeline
group's earliest leaf (349.7 ps) to a spare flop's (416.2 ps), with the gain
entries at 406 to 414 ps. The small gates' tree ended 12.7 ps behind the
other registers at the stage, because its correction found no earlier tap
within 120 um, and the spare flops' leaves, which the tree builder spreads
over the whole core, stay up to 30 ps behind. ``u_gain_ram3``'s clock leads
its feeding registers by 50.3 ps at SS, past the 40 ps target. It sat 29.5 ps
ahead of the register mean at the stage, and routing moved it. A finer SRAM
adjustment than one tree buffer or one delay buffer (about 20 to 30 ps each),
and a buffer at each SRAM gate's tap so that its long wire loads no shared
net, are the next steps; both were not tried.

Insertion delay and what sets it
================================

The latest register is a spare flop at 416.2 ps (SS). Its clock passes 15
buffers, 11 of them a chain of delay buffers that the tree builder puts in
front of the ungated registers to match the gated groups, which pass a gate
and six buffer levels below it. The register at the mean passes ten buffers
and one gate. The first step, from the ``clk`` port to the root buffer, is
about 120 ps at SS, 80 ps of it the wire from the south edge driven by the
port's modelled ``BUFx2``. The mean fell from 398.7 to 372.1 ps, since the
gain entries no longer sit behind a full register latency. A strong buffer at
the port and shallower delay chains for the ungated registers would shorten it
further; neither was tried.

Setup before the Vt stage
=========================

The read-back legs have ample margin now, on the OpenROAD extraction of the
ECO's database before the swaps:

.. list-table::
   :header-rows: 1

   * - leg
     - r10
     - r11
   * - register file address to the gain table's word (its address at the table in r11)
     - +3.4
     - +135.3 (word), +525.0 (address)
   * - read words to the answer
     - +392.6
     - +421.5

The block's worst path before the swaps is elsewhere and misses the 10 ps
target: ``u_map.tag_s1[2]_reg`` to ``u_map.out_codes[25]_reg`` at -6.1 ps
(path group ``clk``; ``ring_clk`` +2,310 ps, the reset paths +457 ps). The
tile select fans out to all eight lanes through a chain of five repeaters
(133 ps on one of them), and the capture register sits 58 ps earlier in the
tree than the launch one, less 34 ps of common path. The ECO's repair had
reached +21.6 ps on its estimate, and the full reroute after it took the rest.
The Vt stage swapped 3 cells (6 in r10) and left +20.5 ps on the same
extraction (``u_control.u_regs.staging[131]_reg``).

Spare cells
===========

The spare check on the final database counts 66 clusters of 16 cells (1,056
cells), every input tied, no output loaded, and every register within 24 um of
a cluster, the farthest in ``u_crop`` at 22.1 um.

Not checked here
================

The clock-tree targets were judged at the clock tree stage on the placement
estimate while the stage was changed, and on the routed database only for
attempt 6. A make of the hand-off views at 6 threads rebuilt the build
folder's stages from synthesis to placement (the stage keys hash the thread
count). It was stopped before scan stitching and the keys were written again
at 8 threads, so the stages from scan stitching on, the final database and
every figure here are of the 8-thread run. The 6-thread synthesis gave a
netlist byte-identical to the one that the release run r12 synthesized at 8
threads, whose stitched placement also equals r11's.

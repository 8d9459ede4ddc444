==========================================================
r08: read-back at the gain table, frozen outline, clock tree
==========================================================

Run r08 is the flow of the RTL with the register file's read-back split at the
gain table, the floorplan reading the frozen outline, and a clock tree stage
that drives small gated groups directly, balances the gated groups and pulls
the SRAM gates up in rounds. Commit d7a488c holds every script of it.

Frozen outline
==============

The floorplan stage now takes die and core from the flow settings. With this
netlist it reports::

    Cells 7958 um2, macros 14101 um2, core 256.608 x 162.000 um, starting utilization 53.1%

The outline check holds the final database to the same settings, and its
negative case (a settings copy with another outline) fails as it must.

Register-file read-back
=======================

On the routed database of r07 before its Vt swaps, the worst path of the block
ran from ``command_address[1]`` to ``response_data[5]`` and missed setup at SS
by 32.7 ps, with two more endpoints below zero. The address register drove from x
= 161 um in the middle of the band. Its path went west about 100 um to the
64-entry gain table at x = 60 to 80 um, through the table's multiplexer, and
came back east to the answer multiplexer at x = 170 to 195 um, all in one
cycle. Of its 868 ps of data path, 108 ps were wire delay, 150 ps four
repeaters on the long nets and the rest 13 levels of logic: the table's
multiplexer, the answer multiplexer and the error mask.

The RTL now registers the table's word beside the table and every other read
word in the register file, both at the decode edge as before, and forms the
answer one cycle later. A response leaves one compute cycle later, which the
interface leaves open. Slack at SS of the three legs of the group, on the
OpenROAD extraction:

.. list-table::
   :header-rows: 1

   * - leg
     - r07 routed, before Vt swaps
     - r08 global route (placement estimate)
     - r08 routed, before the ECO
     - r08 after the ECO, before Vt swaps
     - r08b and r10 after the ECO, before Vt swaps
   * - address to answer (16 endpoints)
     - -32.7
     - +429.4
     - +392.1
     - +391.1
     - +392.6
   * - address to the gain table's word (12)
     - (one leg)
     - +74.9
     - -5.6
     - -0.4
     - +3.4
   * - address to the other read words (16)
     - (one leg)
     - +83.3
     - +45.4
     - +39.0
     - +29.2

The answer leg has 390 ps to spare. The leg into the table's word is still the
worst path of the block before the Vt swaps (-0.4 ps after the ECO), because
the address still crosses 100 um of the band and 64 entries of multiplexer in
one cycle; the wire moved it by 80 ps from placement to routing. The target,
this group met before the Vt stage, is therefore missed by 0.4 ps in r08. The
release flow (runs r08b and r10, the ECO with its slew margin) meets it by
3.4 ps, still on this leg, and the Vt stage adds the rest: sign-off reads
+20.1 ps for the block. The margin left is thin because of the address's trip,
and the next step is to register the address beside the table too, as run r09
tries (+23.6 ps on that leg before the Vt swaps).

The RTL took that step after the freeze, because the table's read-back leg
remained the worst path of the block before the Vt swaps (+3.4 ps), with the
address crossing about 100 um of the band and the 64-entry multiplexer in one
cycle, and registering the address at the table gave +23.6 ps on that leg in
run r09. ``fcp_gain`` now registers the address beside the table at the decode
edge and the table's word one cycle later, so every response spends one more
compute cycle in the register file. The interface (*Frame conditioning
pipeline: interface*, Register ring) now states the response timing exactly,
and the bench checks it at the pins.

Clock tree
==========

Run r07's clock skew of 105 ps (sign-off) is the spread of the register
latencies at SS, 351.3 to 456.0 ps around a mean of 385.3 ps
(``checks/clock_tree.tcl`` on the r07 database). The early end was the staging
group, whose gate hung on a leaf of the gates' tree with a shallow tree below
it. The late end was the gain-table entries: 64 gates of 12 registers, each
with a root buffer and two leaf buffers of its own, the gates clustered by
fours up to 168 um across. The tree builder treats every gate as a sink with
its own insertion delay and pads its branches by its own delay model, which
left the group means 364 to 434 ps instead of equal. The 170 ungated registers
sat behind a chain of 15 delay buffers from the clock port. On r07's worst
path (``rdata_ram[0]`` to ``staging[204]``, +15.1 ps), the 103 ps of path
skew split into 47.6 ps of real latency difference and 55.6 ps of derating on
the two branches, which part at the port.

Variants of the stage, all from the same stitched placement of r07 and
measured at placement parasitics (SS, FF in brackets):

.. list-table::
   :header-rows: 1

   * - variant
     - register spread (ps)
     - hold cells added
     - SRAM leads missed (of 14)
   * - r07's stage
     - 106.4 (67.0)
     - 2,649
     - 5
   * - ``-no_insertion_delay``
     - 225.5 (134.9)
     - 2,643
     - 0
   * - groups brought to the register mean (trim)
     - 101.6 (61.3)
     - 2,501
     - 4
   * - trim, macro clustering 8 within 40 um
     - 133.6 (82.0)
     - 2,200
     - 1
   * - trim, SRAM target from late arrivals
     - 117.1 (89.3)
     - 2,836
     - 10

``-balance_levels`` gave the same tree as r07's stage. The stage of r08 takes
the trim and adds two changes that the reading calls for. Every gated group of
at most 16 registers is driven straight from its gate, sized to ``ICGx3``,
which removed the root and leaf buffers below the 64 entry gates. The SRAM gates are pulled
up in up to four rounds with the arrivals read again after each, and each SRAM
pin is read midway between early and late, as the register mean is. In r07
the pull-up added only the delays of the buffers it skipped, so the wire to
the higher net left two SRAMs behind their feeding registers at FF.

Figures of the final database, from ``checks/clock_tree.tcl`` (one corner a
session, mode ``func``):

.. list-table::
   :header-rows: 1

   * - figure
     - r07 SS
     - r08 SS
     - r07 FF
     - r08 FF
   * - register insertion, least / mean / greatest (ps)
     - 351 / 385 / 456
     - 364 / 401 / 516
     - 212 / 230 / 280
     - 213 / 242 / 320
   * - register spread (ps)
     - 104.8
     - 151.2
     - 67.3
     - 107.3
   * - SRAM pins ahead of their feeding registers (ps)
     - -10.4 to 50.5
     - 26.4 to 107.5
     - -13.8 to 35.3
     - 15.4 to 62.8
   * - group means apart from the gain entries (ps)
     - 364 to 404
     - 389 to 419
     - not read
     - 227 to 250
   * - gain-entry registers (ps)
     - 398 to 456
     - 395 to 514
     - not read
     - 237 to 320
   * - hold buffers: clock tree, global route, ECO
     - 2,649, 206, 13
     - 2,492, 235, 19
     - (as SS)
     - (as SS)

Every SRAM now leads its feeding registers at both corners, which the new own
check requires, and the hold buffers fell from 2,868 to 2,746. The other
groups lie within 30 ps. The spread grew, all of it in the gain entries: on
this placement their gates hang on the leaves of the gates' tree over 768
registers spread across the gain lanes, and driving them directly did not
bring them to the mean. Balancing those 64 gates is open. Two SRAM gates were
pulled past the 40 ps target (to 87 and 108 ps ahead of their feeding
registers at SS), since a round can skip more than one buffer; setup into the
SRAMs still passes.

Tests
=====

The bench got sharper checks for r07's survivors and for the three readings
that the specification now states. The framing test pins the cycle in which
``drained`` rises, with a map write decoded one cycle before it (refused) and
one at it (carried out) after four cut frames, and the drain timer's constant
mutant now fails it. The centroid test adds a two-pixel frame that reaches one
carry group of the y sign test, found with a harness around ``fcp_centroid``
(about one two-pixel frame in 110 reaches it). The ring test reads every gain
bit back as 1 and as 0. Each new check was seen to fail on a copy of the RTL
mutated by hand. No check reaches inside the design, since sign-off flags
that and the mutant runs use flat netlists.

Three mutants survive, and no test at the pins can catch them:

- 15, the clock of gain entry 63's gate inverted. The entry then loads the same
  data half a cycle early, since ``gain_we``, the address and the data are
  registers that hold through the strobe cycle. The read-back word is sampled
  two cycles later at the earliest, and the pipeline's clock gate is closed,
  because gain writes are carried out only while drained. It shows only with
  ``scan_en`` high.
- 21, ``product_valid`` stuck at 1 in the clear of ``sum_rows_owed``. A start
  without a valid product happens only after a reset clears the valid bits in
  ``fcp_interp``'s delay line, and the next real start clears the sums anyway.
- 96, the ``FRAMES_HI`` shadow. It reads 0 instead of the high half, which
  shows only after 65,536 complete frames (at least 539 million cycles), and
  no test may preload the counter from inside.

Coverage excludes two arms with their reasons in the sign-off configuration: a
clamp in the centroid's compressor that its constant arguments never reach,
and the staging register's hold arm, which only scan shift reaches.

Sign-off
========

Sign-off fails on one pin: ``place12721/A`` at 321.8 ps against the
libraries' 320 ps limit, in both modes at SS (``r08_signoff.txt``). The pin is
on ``map_wdata[56]``, the staging row's bus to five SRAMs, whose driver is
already an SLVT cell, so no Vt swap mends it. The Vt stage was first given a
300 ps limit of its own (commit d7a488c), which swapped one other driver and
left this pin as it was. The cause is the ECO stage, which repaired slews only
to the limit before routing the whole block again, and the new routes moved
this one by a few picoseconds. Its repair now leaves 10% of the limit (commit
fc73052), for the release run.

Every other check passes, 28 in all. Among the figures: setup +15.3 ps at SS
and +220.7 ps at TT, hold +15.4 ps at SS and +3.1 ps at FF, clock-pin slew
56.8 ps at TT (r07: 42.9 ps, the small gated groups now driven straight from
their gates), clock skew 151 ps, power 29.3 mW at SS with the assumed SRAM
power (24.3 mW in the macros), static drop 1.04%, 68,823 placed cells at 55.8%,
coverage 100% of lines and branches with the two exclusions, mutants 28 of 30
and 19 of 20 (the survivors are in the section Tests). DRC ran on the windows that sign-off draws.

The project's own scripts (``checks/own.sh``) on the same database all pass,
the new clock-tree check and its negative cases among them: flop fanout (worst
19 loads), SLVT share (6.55%), outline and utilization, the floorplan and chain
check, the four-state reset run, the scan shift of all 16 chains, the clock
tree, and the latency figures.

Not checked: DRC on the windows that sign-off does not draw, and the SRAMs at
any corner but typical.

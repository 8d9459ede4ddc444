=============
Table of runs
=============

Every run is the flow of this repository at the commit named, at 8 threads.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation,
10% on the SRAMs and 27 ps of setup uncertainty. Up to r03 the clocks are ideal
and parasitics are estimated from placement, and hold, overflow and DRC are not
measured. From r04 on the figures are those of ``signoff run`` on the routed
design (propagated clocks, extracted parasitics, hold at the worst corner, DRC
markers in the rules that the sign-off judges). Run r09 is a trial of an RTL
change in a scratch checkout, described in its record, and its figures are
OpenROAD's own, before the Vt swaps. Run r10 is the release run of commit
86ce410. Run r11 is the flow of release 1.1 in the working checkout, and its
WNS before the Vt swaps was -6.1 ps (OpenROAD's extraction). Run r12 is the
release run of commit f4241ca, whose databases equal r11's. Run r13 is the
flow of release 1.2 in the working checkout, from r11's routed database on,
and its WNS before the Vt swaps was +34.0 ps (OpenROAD's extraction). Run r14
is the release run of commit 686e29b, whose databases equal r13's. Run r15 is
the metal-only ECO of release 1.3 on release 1.2's final database, rebuilt
from commit 686e29b; its cells are release 1.2's. Run r16 is the same ECO
with taps on buffered copies (commit 8be9449) at 4 threads in a checkout of
its own, timed by the own check only; its WNS is the own check's at SS. Run
r17 is the release run of commit 8be9449, whose ECO database equals r16's.
From r18 on the runs are of the 1.2 GHz grade at 833 ps (``signoff/fcp_1200.toml``). Up to r20 the
SRAMs' 10% covered their delay arcs only; from r21 on it covers their library
setup and hold times too. Run r22 is the flow of commit 6ac21da on r21's
databases, from the ECO stage on. Run r23 is the flow of commit 88ee1f2 from
the clock tree stage on, on r21's stitched placement.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells placed (taps apart)
     - cell area (um2)
     - utilization
   * - r01
     - detailed placement
     - -155
     - -12,145
     - not run
     - not run
     - not run
     - 72,867
     - 9,482 (plus 14,101 of macros)
     - 55.6%
   * - r02
     - detailed placement
     - +10.7
     - 0
     - not run
     - not run
     - not run
     - 67,280
     - 8,970 (plus 14,101 of macros)
     - 55%
   * - r03
     - detailed placement
     - +10.4
     - 0
     - not run
     - not run
     - not run
     - 65,084
     - 8,722 with taps (plus 14,101 of macros)
     - 55%
   * - r04
     - GDS, full sign-off
     - -44
     - -563 (31 endpoints)
     - -15
     - 0
     - 9,943 (and a VDD-VSS short)
     - 69,031
     - 9,025
     - 55.9%
   * - r05
     - GDS, full sign-off
     - -28
     - -270 (20 endpoints)
     - -14
     - 0
     - 0
     - 69,002
     - 9,021
     - 55.9%
   * - r06
     - GDS, full sign-off, ECO
     - -33
     - -52 (4 endpoints)
     - +4.4
     - 0
     - 0
     - 69,023
     - 9,023
     - 55.9%
   * - r07
     - GDS, SIGNOFF PASS
     - +15.1
     - 0
     - +4.4
     - 0
     - 0
     - 69,023
     - 9,023
     - 55.9%
   * - r08
     - GDS, full sign-off (FAIL on one slew pin)
     - +15.3
     - 0
     - +3.1
     - 0
     - 0
     - 68,823
     - 8,991
     - 55.8%
   * - r08b
     - r08 again from the ECO stage, SIGNOFF PASS
     - +20.1
     - 0
     - +4.9
     - 0
     - 0
     - 68,843
     - 8,993
     - 55.9%
   * - r09
     - GDS, trial of the read-back address register (no sign-off)
     - +10.8 before the Vt swaps
     - not read
     - +4.4 before the Vt swaps
     - 0
     - not run
     - not read
     - not read
     - not read
   * - r10
     - release 1.0 from a fresh clone, SIGNOFF PASS
     - +20.1
     - 0
     - +4.9
     - 0
     - 0
     - 68,843
     - 8,993
     - 55.9%
   * - r11
     - release 1.1 flow, sign-off passes but for the reference views it renews
     - +20.5
     - 0
     - +4.9
     - 0
     - 0
     - 63,727 synthesized, 1,056 spares
     - 9,073
     - not read
   * - r12
     - release 1.1 from a fresh clone, SIGNOFF PASS
     - +20.5
     - 0
     - +4.9
     - 0
     - 0
     - 63,727 synthesized, 1,056 spares
     - 9,073
     - not read
   * - r13
     - release 1.2 flow, SIGNOFF PASS with the views renewed and the record written
     - +34.0
     - 0
     - +4.5
     - 0
     - 0
     - 63,727 synthesized, 1,056 spares
     - 9,076
     - not read
   * - r14
     - release 1.2 from a fresh clone, SIGNOFF PASS
     - +34.0
     - 0
     - +4.5
     - 0
     - 0
     - 63,727 synthesized, 1,056 spares
     - 9,076
     - not read
   * - r15
     - metal-only ECO on release 1.2, SIGNOFF PASS with ``[frozen]``
     - +34.1
     - 0
     - +4.5
     - 0
     - 0
     - release 1.2's placement, 7 of its 1,056 spares used
     - 9,076
     - not read
   * - r16
     - metal-only ECO with taps on buffered copies (4 threads), own timing only, no sign-off run
     - +34.1 (own)
     - 0
     - not run
     - not run
     - not run
     - release 1.2's placement, 7 of its 1,056 spares used
     - 9,076
     - not read
   * - r17
     - release 1.3 from a fresh clone, SIGNOFF PASS with ``[frozen]``
     - +34.1
     - 0
     - +4.5
     - 0
     - 0
     - release 1.2's placement, 7 of its 1,056 spares used
     - 9,076
     - not read
   * - r18
     - 1.2 GHz grade at 833 ps, stitched placement (ideal clocks); release 1.2's routed database timed at 833 ps
     - +6.9 (placement); -22.0 (release 1.2's layout)
     - 0; -2,200
     - not run
     - not run
     - not run
     - 67,139
     - 8,971
     - 55%
   * - r19
     - 1.2 GHz grade, first full flow to GDS; SIGNOFF FAIL on one clock pin's slew at TT (66.9 ps), no committed views and no record row yet
     - +34.6
     - 0
     - +3.1
     - 0
     - 0
     - 70,284
     - 9,174
     - 56.3%
   * - r20
     - 1.2 GHz grade with its own clock tree stage, from r19's placement to GDS; every sign-off check passes with the grade's views
     - +33.1
     - 0
     - +4.4
     - 0
     - 0
     - 70,318
     - 9,184
     - 56.3%
   * - r21
     - 1.2 GHz grade with the SRAMs' check derate, full flow to GDS; SIGNOFF FAIL on two registers' clock-pin slew at TT (67.6 ps)
     - +35.0
     - 0
     - +1.4
     - 0
     - 0
     - 70,434
     - 9,192
     - 56.3%
   * - r22
     - r21 with the ECO stage's move of far clock sinks, ECO to GDS; SIGNOFF PASS in one run
     - +35.0
     - 0
     - +2.8
     - 0
     - 0
     - 70,435
     - 9,192
     - 56.3%
   * - r23
     - 1.2 GHz grade, clock tree stage to GDS with the mended splits; SIGNOFF PASS in one run
     - +34.1
     - 0
     - +8.4
     - 0
     - 0
     - 71,148
     - 9,244
     - 56.5%
   * - r24
     - 1.2 GHz grade, clock tree stage to GDS with delay buffers spread along long ways; own clock_tree check failed one SRAM lead (40.8 ps at SS); not signed off
     - +32.9 (OpenROAD's extraction)
     - 0
     - +9.3 (OpenROAD's extraction)
     - 0
     - not run
     - not counted
     - not counted
     - not counted
   * - r25
     - r24 from the ECO stage with the SRAM trim's reroute allowance; SIGNOFF PASS in one run, own clock_tree check met
     - +36.7
     - 0
     - +8.6
     - 0
     - 0
     - 71,233
     - 9,249
     - 56.5%

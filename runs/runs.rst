=============
Table of runs
=============

Every run is the flow of this repository at the commit named, at 8 threads.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation,
10% on the SRAMs, 27 ps of setup uncertainty and ideal clocks; parasitics are
estimated from placement. Hold, overflow and DRC are not measured before the
clock tree and routing.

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

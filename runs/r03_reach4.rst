===============================
r03: ``REACH`` set to 4
===============================

The size rule of the plan sets ``REACH``, within 4 to 8, to the value that
brings the placed design nearest 50,000 cells. Every value lands well above it
(r01 gave 72,867 placed cells at ``REACH`` = 6, and trial runs of
``fcp_interp`` alone gave 19,990, 21,506 and 24,166 cells at 4, 6 and 8), so we
take the smallest, 4. The bench reads ``REACH`` from the INFO register and its
model follows, so only the top-level default changed.

::

    4_place: WNS 10.4 ps, TNS 0.0 ps, SLVT 5.9%, worst flop fanout 21
    Startpoint: u_interp.g_lane[4].estimate_low[0]_reg  ...  Endpoint: u_interp.g_lane[4].result[14]_reg

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (``REACH`` = 6)
     - r03 (``REACH`` = 4)
   * - synthesized cells
     - 65,861
     - 63,607
   * - ``fcp_interp`` cells
     - 23,058 (synthesis of r01)
     - 20,772
   * - placed cells, taps apart
     - 67,280
     - 65,084
   * - WNS at the slow corner (ps)
     - +10.7
     - +10.4
   * - utilization
     - 55%
     - 55%

Cells per unit at synthesis (r03): ``fcp_interp`` 20,772, ``fcp_gain``
15,880, ``fcp_centroid`` 9,010, ``fcp_sqrt`` 5,033, ``fcp_map`` 3,699,
``fcp_regs`` 3,030, ``fcp_crop`` 2,610, ``fcp_bin`` 804, FIFOs 1,075,
``fcp_frame`` 640, ``fcp_ring`` 492, ``fcp_out`` 335.

The planned size is therefore corrected from about 50,000 to about 65,000
placed cells (before the clock tree and hold repair). The gain lanes are twice
the plan's estimate, mostly in their 24-bit carry-save product and the 16-to-1
table selects, and the interpolation lanes hold their reciprocal tables and
the two-sided search in every lane. The worst path is still the interpolation's
reciprocal estimate feeding its final rounding add.

The bench and its mutants were rerun on this RTL: bench frame interval 8,224
cycles, latency 25 cycles, mutants 27 of 30 and 18 of 20 caught. Hold, the
fast corner, the clock tree and routing are not part of this run.

====================================
r01: trial placement of the full RTL
====================================

The first run of the whole design, all units at full size with ``REACH`` = 6,
through synthesis, floorplan, power grid, global placement with the scan flops
swapped in, setup repair and detailed placement.

Size
====

Synthesis gave 67,552 cells (8,136 um2 of standard cells and 14,101 um2 of
macros), against 47,000 in the plan. Cells per unit, from the hierarchical
statistics of the same run:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``fcp_interp``
     - 23,058
     - 20,000
   * - ``fcp_gain``
     - 15,880
     - 7,500
   * - ``fcp_centroid``
     - 9,172
     - 6,000 with crop and bin
   * - ``fcp_sqrt``
     - 5,033
     - 9,000
   * - ``fcp_map``
     - 3,699
     -
   * - ``fcp_regs``
     - 3,289
     -
   * - ``fcp_crop``
     - 2,610
     -
   * - ``fcp_bin``
     - 804
     -
   * - ``fcp_frame``, ``fcp_out``, ring and FIFOs
     - 2,540
     - 4,500 with map and regs

The gain lanes are twice the plan: each lane's 16 x 12 product takes about
1,600 cells with the delay-oriented mapping. The centroid's 14 divider
subtractors and its moment trees are most of its 9,000 cells. Placement added
scan flops, port buffers and repair buffers, for 72,867 placed cells.

Choice of ``REACH``. Trial synthesis of ``fcp_interp`` alone gave 19,990 cells
at ``REACH`` = 4, 21,506 at 6 and 24,166 at 8 (unit-level runs of the same
script). The rule of the plan is to come nearest 50,000 placed cells, so
``REACH`` = 4 is the value to take. It saves about 1,500 cells and still
leaves about 71,000 placed cells, so the planned size must be corrected to that
figure rather than cutting or padding the design. The change of the default is
not made yet: the bench and the runs after r01 still use ``REACH`` = 6.

Timing
======

::

    worst slack max -155.03
    tns max -12144.72
    Startpoint: u_centroid.dividend[0][8]_reg
    Endpoint: u_centroid.remainder[0][26]_reg
    ... 30 logic levels, all SLVT, data arrival 993 ps, required 838 ps

Every failing path is inside ``u_centroid``. The divider's radix-8 step, seven
wide subtractors and a select, does not fit one cycle. The next group, from
``fcp_interp`` into the centroid's first beat stage, misses by up to 35 ps.
All other paths meet, and the crossing paths have over 350 ps of their
one-period bound left.

Fix for the next run: split each divider step and register the centroid's
inputs, within the two stages that the plan allows inside the centroid.

Other figures
=============

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 257 x 164 um (1.57:1)
   * - utilization after detailed placement
     - 55.6%
   * - Vt mix
     - LVT 22.8%, RVT 67.4%, SLVT 9.8% (limit 28%)
   * - worst flop fanout
     - 20 (limit 24)
   * - slew, capacitance and fanout violations
     - none
   * - scan flops swapped in
     - 7,115, with 16 synchronizer first stages left as plain flops

Not checked in this run: hold, the fast corner, the clock tree, routing, the
power grid's drop and DRC of its via stacks.

The picture ``r01_place.png`` shows the placed instances, coloured by the unit
that their names give.

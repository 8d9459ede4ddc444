=======================================================
r02: centroid divider rebuilt, synthesis target 750 ps
=======================================================

Run r01 missed the 889 ps clock by 155 ps, every failing path inside
``u_centroid`` (see r01). Two causes were found.

- The radix-8 divider step put seven wide subtractors and a select into one
  cycle, 30 logic levels.
- ABC mapped for the full 889 ps. It sees no clock-to-output, setup,
  uncertainty, derate or wire, so it relaxed wide sums into ripple adders. A
  unit run with the block's own synthesis script reproduced the -155 ps, while
  a script that mapped for 700 ps showed +57 ps on the same RTL.

Fixes. The centroid now compresses the eight lanes in carry-save form behind the
interpolation flops, carries its accumulators between 12-bit segments a cycle
apart, and forms the row moment from running row sums instead of a multiplier.
The divider normalizes both moments by the leading zeros of ``S`` and then forms
two quotient bits a cycle in carry-save form. The frame-end decision moved from
cycle 21 to 23 after the last beat, which uses the two stages that the plan
allows inside the centroid (limit 30). ABC now maps for 750 ps.

::

    4_place: WNS 10.7 ps, TNS 0.0 ps, SLVT 5.9%, worst flop fanout 18
    Startpoint: u_gain.carry_s4[1][87]_reg  ...  Endpoint: u_interp.g_lane[6].estimate[17]_reg

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - WNS (ps)
     - -155
     - +10.7
   * - TNS (ps)
     - -12,145
     - 0
   * - synthesized cells
     - 67,552
     - 65,861
   * - ``fcp_centroid`` cells
     - 9,172
     - 9,010
   * - placed cells, taps apart
     - 72,867
     - 67,280
   * - SLVT share
     - 9.8%
     - 5.9%
   * - utilization
     - 55.6%
     - 55%
   * - worst flop fanout
     - 20
     - 18

The placed design now meets the 5% mark (worst slack no worse than -45 ps) at
the slow corner, with scan flops, clock gates, 5% OCV and 27 ps uncertainty in,
and ideal clocks. One slew violation of 1 ps remains on a placement buffer
(``place14612/A``, 321 ps against 320 ps). The worst paths are now spread over
the gain product's last add and the interpolation's reciprocal estimate, which
is the balance the pipeline was planned for.

Not checked in this run: hold, the fast corner, the clock tree, routing, the
drop of the power grid and DRC of its via stacks. ``r02_place.png`` shows the
placed instances by unit.

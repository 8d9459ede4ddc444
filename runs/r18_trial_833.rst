=========================================================
r18: trial of the 1.2 GHz grade at 833 ps, and its budget
=========================================================

Run r18 takes the RTL of release 1.3 and the frozen floorplan through the
grade's flow at 833 ps, from synthesis to the stitched placement, at 8
threads (flow inputs of commit 420589f with the centroid of commit bbceebd).
Scan flops, clock gates, OCV (5%, 10% on the SRAMs) and 27 ps of setup
uncertainty are in. Clocks are ideal at placement, so we also timed release
1.2's routed database with the grade's constraints, which is what the ECO on
extracted parasitics would see of an unchanged layout.

Synthesis and floorplan
=======================

ABC now maps to the period less 139 ps (694 ps), the same reserve for
clock-to-output, setup, uncertainty, derate and wire as at 889 ps. Cell area
hardly moved, and ABC chose a little more SLVT::

    889 ps (release 1.3)   Cells 7960 um2, macros 14101 um2, starting utilization 53.1%   SLVT 6,550 of 63,811 (10.3%)
    833 ps (r18)           Cells 7961 um2, macros 14101 um2, starting utilization 53.1%   SLVT 7,256 of 63,811 (11.4%)

The frozen core (256.608 x 162.0 um) holds the grade at the same starting
utilization, so the outline needs no change. After the scan swap, port
buffers and placement repair the design holds 67,139 placed cells (70,020
with taps), 23,072 um2 with the macros, 55% of the core, well under the 70%
ceiling. The placement repair leaves SLVT at 6.9% of cells, since it removes
synthesis buffers and resizes towards LVT and RVT.

Endpoints at placement
======================

With ideal clocks and placement parasitics the repair at a 10 ps margin
leaves no negative endpoint (``4_place: WNS 9.8 ps, TNS 0.0 ps, SLVT 6.9%,
worst flop fanout 19``; +6.9 ps after stitching). Endpoints under +60 ps by
class, on the stitched placement:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints under +60 ps
     - worst (ps)
   * - ``u_sqrt`` remainders and results
     - 282
     - +6.9
   * - ``u_interp`` result, numerator, products, estimates
     - 357
     - +8.0
   * - ``u_centroid`` sums, remainders, signs, ``tracked_x``/``y``
     - 208
     - +10.6
   * - ``u_bin`` output sums
     - 19
     - +13.2
   * - ``u_gain`` output pixels
     - 121
     - +17.9
   * - ``u_control``, ``u_crop``, ``u_map``
     - 12
     - +30.7

By slack: 25 endpoints from 0 to 10 ps, 183 from 10 to 20, 245 from 20 to
30, 310 from 30 to 45 and 236 from 45 to 60.

The ECO's estimate
==================

Release 1.2's final database, timed with ``constraints/fcp_1200_func.sdc`` on
its own extraction (``5_4_vt.spef``) with propagated clocks at SS, gives
WNS -22.0 ps, TNS -2,200 ps and 339 failing endpoints::

    -22.0    6 u_centroid.tracked_x[*]_reg
    -19.2    7 u_control.u_regs.staging[*]_reg
    -18.3   22 u_centroid.remainder[*][*]_reg
    -17.0   17 u_gain.out_pixels[*]_reg
    -16.1  101 u_sqrt.g_lane[*].g_step[*].remainder[*]_reg
    -15.7    4 u_interp.g_lane[*].pick_a[*]_reg
    -16.1    2 u_map.u_mask_ram.u_sram/addr_in[*]
    -13.7    1 u_map.u_gain_ram2.u_clock_gate.u_icg
    -13.5   67 u_interp.g_lane[*].product_sum[*]_reg

Stage by stage, the worst path runs from ``u_centroid.sign_generate[0][0]``
through the six-group carry of the remainder's sign (five ``OA21x2``), the
quotient select (``XNOR2`` and a ``BUFx3`` to ten loads), the subtraction of
``W/2``, the compare with ``256 - W`` and the clamp mux into ``tracked_x[6]``:
16 cells and 754 ps at placement, where it had +27.5 ps. The origin update is
frozen at 23 cycles, so no stage can be added. Commit 45b5be1 clamps both
quotients while the sign is found, and the sign only selects one origin: the
same path is 11 cells and 618 ps, with +164.4 ps at placement. The worst path
into ``tracked_x`` is now from the crop size register through the clamp
(+17.6 ps at placement).

The worst path at placement is ``u_sqrt.g_lane[0].g_step[11].root[1]`` to
``g_step[13].remainder[13]``: 23 cells, a carry chain of ``OA31x2`` cells, a
``BUFx6f`` to 17 loads and a chain of ``MAJx2`` cells (772.6 ps).

Budget by lever
===============

The figures that fix the budget are the 56 ps that the period loses, the
22 ps by which an unchanged layout misses, and the 34.6 ps that the ECO's
full reroute moved the worst path at 889 ps (run r13).

.. list-table::
   :header-rows: 1

   * - lever
     - budget
     - how it is judged
   * - synthesis and placement repair at 833 ps
     - the bulk of the 56 ps on every endpoint: none negative at placement with ideal clocks
     - placement (this run)
   * - the ECO routes only the nets that it touched
     - the repair margin falls from 45 ps to what that route is measured to move; about 30 ps of repair that no cell needs to buy
     - the ECO stage on a routed database at 833 ps
   * - clock tree
     - 5 to 10 ps on paths between gated and ungated registers (about 0.1 ps per ps of insertion that launch and capture do not share), and the spread and SRAM lead targets
     - clock tree stage and global route
   * - RTL
     - the ``tracked_x`` class, -22 ps on the old layout; the sign path gains 136 ps at placement
     - placement (this run, commit 45b5be1)
   * - macros
     - none: the worst classes lie inside the logic band, not on macro pins
     - not used
   * - Vt
     - 20 to 40 ps on the worst endpoints, within 28% SLVT, spent last
     - the ECO and Vt stages

Not run in the trial: the clock tree, routing and sign-off. The ECO's
estimate is of release 1.2's layout and netlist, not of this run's.

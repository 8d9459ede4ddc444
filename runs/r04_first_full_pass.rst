=========================================
r04: first full pass to GDS and sign-off
=========================================

Run r04 took the r03 netlist through scan stitching, the clock trees, global
and detailed routing, fill and the GDS stream, and then through every check of
``signoff run signoff/fcp.toml``. It is the flow of commit 04404ee with the
fill-cell list of the next commit (every Vt flavour needs its own fill cells)
and without the ECO stage, which did not exist yet.

Scan. 7,028 scan flops in 16 chains: 15 ``clk`` chains of 452 or 453 flops and
the ``ring_clk`` chain of 239. Stitching cost 13 ps of setup at placement,
which the stage's own repair took back (WNS +6.4 ps).

Clock trees. Each SRAM's clock gate was first left where placement put it, up
to 160 um from its SRAM. The tree builder buffers no net with one sink, so the
gate drove that wire alone (165 ps through the gate, 95 ps of wire), and the
latency balancer delayed every other branch to match (mean register latency
538 ps). The gates are now moved beside their SRAMs and sized up to ``ICGx3``
before the tree is built, and then each is pulled up the tree by as many
buffers as its SRAM is late.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - r04
   * - mean ``clk`` register latency, placement parasitics
     - 400 ps
   * - SRAM clock pins ahead of that mean
     - 19 to 41 ps
   * - ``ring_clk`` latency
     - 74 to 161 ps
   * - clock skew (sign-off)
     - 102 ps
   * - clock-pin slew at the typical corner (sign-off)
     - 49.5 ps (limit 60)
   * - hold buffers, tree stage and global route
     - 2,649 and 226, of which 138 drive SRAM pins
   * - global route
     - no overflow, 18.5% of the M2 to M7 resources, 625 mm
   * - detailed route
     - 0 violations after 24 minutes at 8 threads

Sign-off. 22 checks passed, among them bench, coverage (99.8% of lines, 99.3%
of branches), mutants (28 of 30, 18 of 20), gatesim, equiv, rtl, structure,
clocks, power (29.3 mW, 24.4 of them the SRAMs' assumed and Liberty power) and
ir (0.81% drop). Six failed:

- slack: setup -44 ps in ``func`` at SS on the map read-back path into the
  staging register, whose select ``u_map.rdata_ram`` fans out to 256 bits
  across the band (31 endpoints); hold -15 ps from ``scan_in[8]``.
- electrical: 8 pins over the 320 ps slew limit at SS.
- routing and lvs: a short of VDD to VSS on M8. The rails reach the M9 straps
  through stacks from the core grid, which pdngen builds without seeing the
  M8 mesh of a grid of its own, so wherever a 1.6 um M8 strap of one supply
  ran over a rail of the other, that rail's stacks crossed it (5,495 stacks).
- drc: V8 cuts of the stacks and of the mesh side by side (V8.S.1-2, V8.W.1,
  V8.AUX.1), short M8 edges where stack pads met the wide straps (M8.L.1), and
  M7 pads of the SRAM stacks wider than 640 nm (M7.W.2).
- crossings: the register ring's FIFOs and the resets had no listed scheme.

Fixes for run r05: M8 straps 0.144 um wide right over rails of their own
supply, the mesh's M8 to M9 vias cut to the two cuts that the rail stacks put
there, a pdn check that fails on any stack crossing an M8 strap of the other
supply or on V8 cuts too close, four cuts a row in the SRAM stacks, an ECO
stage on extracted parasitics after routing, and the crossings listed in the
sign-off configuration.

``r04_signoff.txt`` holds the check lines of the run and ``r04_route.png`` the
routed metals (M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7 yellow).

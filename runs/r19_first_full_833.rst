=============================================================
r19: the 1.2 GHz grade's first full flow and sign-off at 833 ps
=============================================================

Run r19 builds the grade from synthesis to GDS at 8 threads, with the flow
inputs of commit 45b5be1 (the centroid decision shortened, release 1.3's
clock tree and ECO stages), in a worktree whose build folder is the main one.
Sign-off, the hand-off views and the own checks ran on commit 4456c95, whose
flow inputs are the same.

Stage times, from the databases' times: synthesis to the stitched placement 8
minutes, clock tree 5, global route 9, detailed route 21, the ECO with its
full reroute 25, the Vt stage and fill 2, GDS under 1; 62 minutes from the
stitched placement to GDS.

Timing through the flow
=======================

Every stage repairs to its margin, and each stage's first reading on its own
parasitics shows what the stage before could not see::

    stage             first reading (SS)          after repair
    clock tree        -110.0 ps (SRAM gate ENA)   +10.0 ps, 371 cells resized (308 Vt), 1,931 hold buffers
    global route       -94.9 ps                   +9.3 ps
    routed, extracted  -51.9 ps, 48 endpoints     +43.7 ps on the estimate, 1,223 cells resized, 16 slew buffers
    after the reroute  +34.6 ps, hold +3.1 ps     no Vt swap needed at 15 ps

The 48 endpoints under zero on the routed extraction are 46 bits of the
register file's staging row and two map paths. The staging row sits by the
south pins, and the map read words come from the north: the last gates of
the read-back mux (``AO21x1``, ``OA21x2``) each drive 12 to 14 fF of wire,
which the global-route estimate put 60 ps short. The ECO repair upsized them.
The full reroute then took 9.1 ps of the repair's 43.7 ps, well inside the
45 ps margin.

Sign-off
========

``signoff run signoff/fcp_1200.toml`` on the final database::

    figures: bench_frame_cycles=8224 bench_latency_cycles=25 synth_cells=63880 die_area_um2=43398
      core_area_um2=41570 cell_area_um2=9173.8 wire_length_um=5.2289e+05 power_mw=29.914 period_ns=0.833
      setup_slack_ns=0.034587 hold_slack_ns=0.003109 timed_endpoints=31522 exceptions=18
      excepted_endpoints=232 max_delays_ns=0.833
    SIGNOFF FAIL fcp_1200 (not signed off): 27 passed; failed: clocks, rebuilt, record

``clocks`` failed on one pin in each mode::

    slew/func/TT  66.859 ps (at most 60), u_control.u_regs.staging[122]_reg/CLK; 1 of 7214 pins over
    port_skew/func/SS/clk  0.035443 ns (at most 0.04165), u_frame.beat_valid_reg/CLK at 0.4017, mean 0.3663

The register ``staging[122]`` hangs on a branch net of the staging gate's tree
(``clknet_1_0__leaf_u_control.u_regs.staging_clk``, ten leaf buffers, one
register and a load cell), whose far leaf inputs read 78 to 103 ps at TT.
``rebuilt`` and ``record`` failed because the grade had no committed views
and no row in ``runs/signoff.csv`` yet. Every other check passed, among them
slack (setup +34.6 ps at SS, hold +3.1 ps at FF), electrical, routing, DRC,
LVS, power (29.9 mW at SS, against 29.5 mW for release 1.3) and IR drop
(0.81%).

Own checks
==========

Every own check passed (fanout 17 loads, SLVT 11.37% at synthesis and 9.39%
in the final database, placed utilization 56.3%, every register within
21.5 um of a complete spare cluster, 16 chains shifted true, four-state and
latency), but two:

- ``views``: the hand-off SDC of ``shift`` gives 576.93 ps of setup at FF
  where the project SDC gives 574.35 ps, over the check's tolerance of
  1.6 ps.
- ``clock_tree`` (pending): register latency spread 88.3 ps at SS (68.0 ps in
  release 1.3), ``u_gain_ram1`` and ``u_gain_ram2`` 53.0 and 54.5 ps ahead of
  their feeding registers at SS, the mask SRAM not ahead at FF, clock-pin slew
  66.9 ps at TT on ``staging[122]``, and 12 pins of the tree over 90 ps at SS
  (worst 143.3 ps at ``clkbuf_0_clk/A``, then the SRAM gates' clock inputs).
  Port registers lie -15.0 to 35.4 ps off the mean at SS (target 37.65 ps).

The tree is release 1.3's stage unchanged, so r19 is the baseline of the
clock-tree lever.

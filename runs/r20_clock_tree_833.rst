===============================================================
r20: the grade with its own clock tree stage, to sign-off
===============================================================

Run r20 is the flow of commit 3ea8f6a at 8 threads, from the clock tree on,
on run r19's stitched placement (the stages up to scan stitching were kept by
their content keys in a build folder of its own). Its only change against r19
is the clock tree stage (``flow/cts.tcl``, ``flow/settings_route.tcl``). The
ECO stage is still release 1.3's, which repairs to 45 ps and routes the whole
block again. Sign-off, the hand-off views and the own checks ran on the same
files.

Stage times, from the databases' times: clock tree 6.5 minutes, global route
10, detailed route 22.5, the ECO 25.5, the Vt stage and fill 2, GDS 4; 70
minutes from the stitched placement to GDS, beside other runs.

The clock tree stage
====================

Release 1.3's stage balanced the tree on an estimate at the platform's clock
wire of 51 ohm/um, left the clock ports' wires to the SDC's ``BUFx2``, and
repaired slew only on the nets that drive registers, so that r19 read 143 ps
at SS on the root buffer's input, 174 ps on the map SRAM gates' inputs and a
branch net of up to 170 um under the staging row. The new stage:

- estimates the tree at M5's 19 ohm/um, the layer that it is routed on;
- drives each clock port's wire with a ``BUFx16f`` beside the pin;
- holds every net of the tree to a slew bar at SS (70 ps on nets that drive
  registers or SRAMs, 80 ps on the others), sizing the driver up and, when the
  net is wire-bound, splitting its loads under two new buffers;
- hangs each pulled-up SRAM gate on a tap chain of its own, and legalizes the
  new buffers before each reading;
- sets each SRAM's lead on the registers that feed it, not on the mean;
- moves a port register that lies more than 20 ps from the mean at SS or FF
  to a leaf nearer the mean (none needed it here).

Figures at the stage (its own log, SS on the M5 estimate)::

    clk registers at SS: least 350.1, mean 361.2, greatest 381.9 ps, spread 31.8 ps
    u_map.u_gain_ram1.u_sram clock pin at 327.1 ps, 39.3 ps ahead of its feeding registers at SS, 25.7 ps at FF
    u_map.u_mask_ram.u_sram clock pin at 340.6 ps, 25.9 ps ahead of its feeding registers at SS, 14.3 ps at FF
    port registers: farthest -9.5 ps from the mean at u_sqrt.g_lane[0].g_step[9].high[0]_reg/CLK

Timing through the flow
=======================

::

    stage             first reading (SS)          after repair
    clock tree         -89.4 ps (SRAM gate ENA)   +10.0 ps, 359 cells resized, 1,931 hold buffers
    global route       -48.0 ps                   +9.5 ps
    routed, extracted  -63.1 ps, hold -8.1 ps     +45.1 ps on the estimate, 989 cells resized, 14 slew buffers, 41 hold buffers
    after the reroute  +14.1 ps, hold +4.4 ps     one Vt swap at the 15 ps margin

The full reroute took 31 ps of the repair's margin this time, against 9 ps
in r19 and 34.6 ps in run r11, which is what the ECO that routes only the
nets that it touched is meant to remove. The sign-off extraction reads the
same database at +33.1 ps.

Sign-off
========

``signoff run signoff/fcp_1200.toml --record`` on the final database, started
before the hand-off views were built::

    figures: bench_frame_cycles=8224 bench_latency_cycles=25 synth_cells=63880 die_area_um2=43398
      core_area_um2=41570 cell_area_um2=9183.7 wire_length_um=5.2433e+05 power_mw=30.16 period_ns=0.833
      setup_slack_ns=0.033088 hold_slack_ns=0.004375 timed_endpoints=31522 exceptions=18
      excepted_endpoints=232 max_delays_ns=0.833
    SIGNOFF FAIL fcp_1200 (not signed off): 27 passed; failed: clocks, rebuilt

Every clock item passed: clock-pin slew 42.4 ps at TT (66.9 ps in r19), port
registers 23.7 ps from the mean at SS (bound 41.65 ps). ``clocks`` failed only
because the pending row for r19's slew had nothing left under it, and the row
was removed. ``rebuilt`` found no built views, since ``make handoff`` ran
beside it. ``make handoff`` then built every view (VIEWS PASS, 26 broken
copies caught; models 1.68 to 2.36 ps over block STA, test parent 1.98 to
10.45 ps under flat timing; LEF footprint and pin table equal to release
1.3's), the LEF and the four functional models were committed as the grade's
references, and ``signoff run --only rebuilt`` passed on them (5 of 5).
Every sign-off check has so passed on r20's database, though not in one run:
a full run on the committed files is the release run's.

Own checks
==========

Against r19, with the same placement:

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (release 1.3's tree stage)
     - r20
     - target
   * - register latency spread, SS
     - 88.3 ps
     - 65.4 ps
     - at most 60 ps
   * - SRAM lead on feeding registers, SS
     - 8.3 to 54.5 ps
     - 23.5 to 45.7 ps
     - at most 40 ps
   * - SRAM lead on feeding registers, FF
     - mask SRAM not ahead
     - 15.1 to 30.3 ps
     - ahead
   * - clock-pin slew, TT
     - 66.9 ps
     - 42.5 ps
     - at most 54 ps
   * - pins of the tree over 90 ps, SS
     - 12 (worst 143.3 ps)
     - 1 (99.8 ps at ``clock_trim_1/A``)
     - none
   * - port registers from the mean, SS and FF
     - 35.4 and 18.8 ps
     - 23.7 and 11.8 ps
     - at most 37.65 ps
   * - hold buffers
     - 1,931 at the stage, 58 in the ECO
     - 1,931 at the stage, 41 in the ECO
     - falling with the spread
   * - setup at SS, hold at FF (sign-off)
     - +34.6, +3.1 ps
     - +33.1, +4.4 ps
     - not negative
   * - power at SS
     - 29.9 mW
     - 30.2 mW
     - estimate

The remaining spread lies between the gain-table entries and the register
file, which come about 13 ps later on the routed extraction than the M5
estimate gave them against the pipeline registers, and the two SRAMs over
40 ps are the map SRAMs whose gates hang farthest from their taps. The split
of the ungated tree's long second-level nets, built after this run, was not
routed. The other own checks passed (fanout 17, SLVT 11.37% at synthesis and
9.33% in the final database, placed utilization 56.3%, spares within 21.5 um,
16 chains, four-state).

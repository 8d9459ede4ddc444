=========================================
r10: release 1.0 from a fresh clone
=========================================

The release run builds commit 86ce410 ("Release 1.0") from a fresh clone of
main with an empty build folder, at the pinned 8 threads: ``make signoff``
(the flow to GDS, the hand-off views, ``signoff run signoff/fcp.toml`` and the
own scripts), then ``signoff run signoff/fcp.toml --release``, then
``make handoff``.

::

    10:59 clone of 86ce410, empty build folder, make signoff (NUM_THREADS 8)
    11:05 synthesis, floorplan, power grid, placement and scan chains done
    11:09 clock trees    11:20 global route    11:45 detailed route
    12:12 ECO with its full reroute    12:15 Vt swaps, fill, GDS
    12:25 make handoff: VIEWS PASS
    12:43 signoff run: SIGNOFF PASS fcp: 30 passed
    12:52 checks/own.sh: OWN CHECKS PASS (0 pending)
    13:15 signoff run --release: SIGNOFF PASS fcp: 30 passed
    13:15 make handoff: every view up to date, VIEWS PASS

``make signoff`` took 1 hour 53 minutes of wall time, with 16.2 GB at the peak (the
largest single process, ``/usr/bin/time``). The machine also ran the CI of the
same commit on a clean clone with an empty HOME for its first 11 minutes
(``make ci`` passed).

Sign-off
========

::

    figures: bench_frame_cycles=8224 bench_latency_cycles=25 synth_cells=63791 die_area_um2=43398 core_area_um2=41570 cell_area_um2=8993 wire_length_um=5.1095e+05 power_mw=29.308 period_ns=0.889 setup_slack_ns=0.020073 hold_slack_ns=0.004859 timed_endpoints=31490 exceptions=18 excepted_endpoints=232 max_delays_ns=0.889
    SIGNOFF PASS fcp: 30 passed; not applicable: frozen, antenna, levels, faults

The full check lines are in ``r10_signoff.txt``. Among the figures: setup
+20.1 ps at SS and +216.3 ps at TT, hold +4.9 ps at FF, clock-pin slew 58.1 ps
at TT, clock skew 151 ps, power 29.3 mW at SS with the assumed SRAM power
(24.3 mW in the macros), static drop 1.02%, 68,843 placed cells at 55.9%,
coverage 100% of lines and branches, mutants 28 of 30 and 19 of 20. DRC ran on
the windows that sign-off draws.

The release bars (``--release``)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 1213 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fcp: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars leave nothing open: all 30 checks pass, and frozen, antenna,
levels and faults have nothing to judge, as in the full run.

Every figure lies within 2% of ``runs/signoff.csv`` as recorded from run r08,
as the record check shows. The database equals that of run r08b, r08's build
folder taken again from the ECO stage with the same scripts: its synthesized
and final netlists are byte-identical to r08b's, and its sign-off figures equal
r08b's. ``runs/signoff.csv`` was then renewed by ``signoff run --record`` on the
r08b database (SIGNOFF PASS, 29 checks with record not judged), since the
ECO's slew margin had moved setup from +15.3 to +20.1 ps and hold from +3.1 to
+4.9 ps.

Own scripts
===========

::

    PASS  fanout
    PASS  cell_mix
    PASS  outline
    PASS  floorplan
    PASS  fourstate
    PASS  scan_shift
    PASS  clock_tree
    PASS  latency
    PASS  selftest
    PASS  scan_shift_selftest
    OWN CHECKS PASS (0 pending)

Hand-off views
==============

``make handoff`` built every view, and the committed LEF and functional models
equal the ones just built (sign-off's rebuilt check). A few arcs of each model
beside block-level STA on the same database (ps; STA without derates, and with
the 5% on-chip variation, both without clock uncertainty)::

    corner ss, model fcp_ss.lib (ps, fF)
    port               clock     arc      edge  load       model       STA   STA OCV
    s_axis_tvalid      clk       setup    rise  -         -175.5    -175.5    -153.3
    s_axis_tvalid      clk       hold     rise  -          209.2     209.2     232.0
    ring_in_valid      ring_clk  setup    rise  -          453.2     453.2     483.4
    ring_in_valid      ring_clk  hold     rise  -           19.2      19.2      27.1
    m_axis_tvalid      clk       out_max  rise  11.52000     501.1     500.3     525.3
    m_axis_tvalid      clk       out_min  rise  11.52000     501.1     474.0     450.3
    ring_out_valid     ring_clk  out_max  rise  11.52000     331.5     331.5     348.1
    ring_out_valid     ring_clk  out_min  rise  11.52000     331.5     322.3     306.2
    margin s_axis setup and hold            22.7
    margin ring_in setup and hold           33.8
    margin m_axis latest output             25.0
    margin m_axis earliest output           52.8
    margin ring_out latest output           16.9
    margin ring_out earliest output         27.2
    corner ff, model fcp_ff.lib (ps, fF)
    port               clock     arc      edge  load       model       STA   STA OCV
    s_axis_tvalid      clk       setup    rise  -         -109.5    -109.5     -95.3
    s_axis_tvalid      clk       hold     rise  -          126.3     126.3     140.8
    ring_in_valid      ring_clk  setup    rise  -          228.5     228.5     245.1
    ring_in_valid      ring_clk  hold     rise  -           18.6      18.6      23.5
    m_axis_tvalid      clk       out_max  rise  11.52000     291.8     291.0     305.5
    m_axis_tvalid      clk       out_min  rise  11.52000     291.8     278.2     264.3
    ring_out_valid     ring_clk  out_max  rise  11.52000     178.3     178.3     187.2
    ring_out_valid     ring_clk  out_min  rise  11.52000     178.3     173.7     165.0
    margin s_axis setup and hold            14.5
    margin ring_in setup and hold           18.3
    margin m_axis latest output             14.6
    margin m_axis earliest output           28.8
    margin ring_out latest output            8.9
    margin ring_out earliest output         13.8

The input arcs equal STA without derates. The margins are what the 5% derate
adds on the ports shown, which the parent must add to its own uncertainty (see
the integration notes).

Not checked
===========

DRC ran on the windows that the sign-off command draws, and the SRAMs have
typical views only, so their timing carries 10% derate and the power and drop
figures are estimates. ``fcp_pg.v`` was not run through LVS against
``fcp.gds``, and no flat timing of the block in a parent was run.

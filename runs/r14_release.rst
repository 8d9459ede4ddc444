=========================================
r14: release 1.2 from a fresh clone
=========================================

The release run builds commit 686e29b ("Release 1.2") from a fresh clone of
main with an empty build folder, at the pinned 8 threads: ``make signoff``
(the flow to GDS, the hand-off views, ``signoff run signoff/fcp.toml`` and the
own scripts), then ``signoff run signoff/fcp.toml --release``, then
``make handoff``. The release bars were started as soon as the sign-off run of
``make signoff`` had passed, so that they ran beside its own scripts.

::

    00:13 clone of 686e29b, empty build folder, make signoff (NUM_THREADS 8)
    00:21 synthesis, floorplan, power grid, global placement, spares, placement and scan chains done
    00:28 clock trees    00:42 global route    01:17 detailed route
    01:56 ECO with its full reroute    01:59 Vt swaps, fill, GDS
    02:30 make handoff: VIEWS PASS
    02:54 signoff run: SIGNOFF PASS fcp: 30 passed
    03:15 signoff run --release: SIGNOFF PASS fcp: 30 passed
    03:19 checks/own.sh: OWN CHECKS PASS (1 pending, clock_tree)
    03:20 make handoff: every view up to date, VIEWS PASS

``make signoff`` took 3 hours 6 minutes of wall time (2 hours 35 minutes for
release 1.1), with 16.2 GB at the peak. The release bars and two scratch
timing sessions of 3 and 4 threads ran beside it, which account for part of
the difference. The
machine also ran the CI of the same commit on a clean clone with an empty HOME
and an emptied environment at 4 threads for the first 16 minutes (``.ci/run``
passed in 978 s).

The synthesized netlist, the stitched placement, the clock tree, the global
and detailed routes, the ECO, Vt and final databases are byte-identical to
those of run r13 (``runs/r13_eco_margin.rst``), from which
``runs/signoff.csv`` was recorded, and the sign-off figures equal r13's. The
GDS streams differ only in the time stamps of their library and structure
records (read record by record).

Sign-off
========

::

    figures: bench_frame_cycles=8224 bench_latency_cycles=25 synth_cells=63727 die_area_um2=43398 core_area_um2=41570 cell_area_um2=9075.7 wire_length_um=5.1483e+05 power_mw=29.541 period_ns=0.889 setup_slack_ns=0.034022 hold_slack_ns=0.004535 timed_endpoints=31518 exceptions=18 excepted_endpoints=232 max_delays_ns=0.889
    SIGNOFF PASS fcp: 30 passed; not applicable: frozen, antenna, levels, faults

The check lines are in ``r14_signoff.txt``. Among the figures: setup
+34.0 ps at SS (release 1.1: +20.5 ps), hold +4.5 ps at FF (+4.9 ps),
clock-pin slew 44.1 ps at TT, port skew on ``clk`` 39.0 ps at SS against
44.45 ps (37.2 ps in release 1.1), power 29.5 mW at SS with the assumed SRAM
power, static drop 0.53% on VDD and 0.73% on VSS, coverage 100% of lines and
branches, mutants 28 of 30 and 19 of 20 (survivors 15, 21 and 96, as in
releases 1.0 and 1.1). The record check compared all 17 items with
``runs/signoff.csv`` as recorded from r13. DRC ran on the windows that
sign-off draws.

The release bars (``--release``)::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1078 s
    PASS  mutants      2 of 2 items passed, 1101 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fcp: 30 passed; not applicable: frozen, antenna, levels, faults

Own scripts
===========

::

    PASS  fanout
    PASS  cell_mix
    PASS  outline
    PASS  floorplan
    PASS  fourstate
    PASS  scan_shift
    PASS  spares
    OPEN  clock_tree (pending): register latency spread 68.0 ps over 60 ps at SS; ...
    PASS  latency
    PASS  selftest
    PASS  scan_shift_selftest
    OWN CHECKS PASS (1 pending)

The clock-tree row is open under its key in ``signoff/pending`` with r13's
figures: register spread 68.0 ps at SS against 60 ps, and
``u_map.u_gain_ram3``'s clock 49.9 ps ahead of its feeding registers against
40 ps, with the reading of their cause in ``runs/r13_eco_margin.rst``.

Hand-off views
==============

``make handoff`` built every view, the committed LEF and the four functional
models equal the ones just built (sign-off's rebuilt check, 5 items), and
``checks/views.py`` held every arc of the eight models to block STA on the same
database and the test parent to flat timing::

    Pessimism of the models against block STA at every port bit (ps, bound 5.0)
    mode   corner arc                 least     most
    func   ss     setup               +1.88    +2.46
    func   ss     hold                +1.46    +2.14
    func   ss     latest output       +1.32    +2.12
    func   ss     earliest output     +1.86    +2.58
    func   ff     setup               +1.91    +2.29
    func   ff     hold                +1.71    +2.09
    func   ff     latest output       +1.60    +2.14
    func   ff     earliest output     +1.90    +2.38
    ...
    Slack at the test parent's registers, flat less with the models (ps, bound 22.0)
    mode   corner paths               least     most
    func   ss     inputs setup        +6.35    +7.32
    func   ss     inputs hold         +5.14   +10.66
    func   ss     outputs setup       +4.65    +6.82
    func   ss     outputs hold        +6.24    +7.19
    func   ff     inputs setup        +3.41    +4.45
    func   ff     inputs hold         +3.77    +6.22
    func   ff     outputs setup       +3.45    +4.44
    func   ff     outputs hold        +3.72    +4.33
    VIEWS PASS: pin table, LEF, 8 models, 2 netlists, 2 SDCs and GDS agree; the models lie within 5.0 ps of block STA and 22.0 ps of flat timing, never optimistic

Not checked
===========

DRC ran on the windows that the sign-off command draws, and the SRAMs have
typical views only, so their timing carries 10% derate and the power and drop
figures are estimates. ``fcp_pg.v`` was not run through LVS against
``fcp.gds``. The test parent's own nets carry no parasitics, and the model
bound against flat timing holds only for the drivers that the integration
notes name.

=========================================
r12: release 1.1 from a fresh clone
=========================================

The release run builds commit f4241ca ("Release 1.1") from a fresh clone of
main with an empty build folder, at the pinned 8 threads: ``make signoff``
(the flow to GDS, the hand-off views, ``signoff run signoff/fcp.toml`` and the
own scripts), then ``signoff run signoff/fcp.toml --release``, then
``make handoff``. The release bars were started as soon as the sign-off run of
``make signoff`` had passed, so that they ran beside its own scripts.

::

    19:31 clone of f4241ca, empty build folder, make signoff (NUM_THREADS 8)
    19:38 synthesis, floorplan, power grid, global placement, spares, placement and scan chains done
    19:46 clock trees    20:01 global route    20:30 detailed route
    21:04 ECO with its full reroute    21:07 Vt swaps, fill, GDS
    21:34 make handoff: VIEWS PASS
    21:49 signoff run: SIGNOFF PASS fcp: 30 passed
    22:04 signoff run --release: SIGNOFF PASS fcp: 30 passed
    22:06 checks/own.sh: OWN CHECKS PASS (1 pending, clock_tree)
    22:07 make handoff: every view up to date, VIEWS PASS

``make signoff`` took 2 hours 35 minutes of wall time (1 hour 53 minutes for
release 1.0: the test parent, the model checks and the new own negative cases
add about 40 minutes), with 16.2 GB at the peak. The machine also ran the CI
of the same commit on a clean clone with an empty HOME at 4 threads for its
first 18 minutes (``make ci`` passed).

The synthesized netlist, the stitched placement, the clock tree, the routed
and the final databases and the final netlist are byte-identical to those of
run r11, and the sign-off figures equal r11's, from which ``runs/signoff.csv``
was recorded. The stream differs only in its header.

Sign-off
========

::

    figures: bench_frame_cycles=8224 bench_latency_cycles=25 synth_cells=63727 die_area_um2=43398 core_area_um2=41570 cell_area_um2=9073.1 wire_length_um=5.1484e+05 power_mw=29.503 period_ns=0.889 setup_slack_ns=0.020475 hold_slack_ns=0.004924 timed_endpoints=31518 exceptions=18 excepted_endpoints=232 max_delays_ns=0.889
    SIGNOFF PASS fcp: 30 passed; not applicable: frozen, antenna, levels, faults

The check lines are in ``r12_signoff.txt``. Among the figures: setup
+20.5 ps at SS (release 1.0: +20.1 ps), hold +4.9 ps at FF, clock-pin slew
44.0 ps at TT (58.1 ps), port skew on ``clk`` 37.2 ps at SS against 44.45 ps
(23.1 ps in release 1.0, since the port registers now sit on both sides of the
register mean), power 29.5 mW at SS with the assumed SRAM power, static drop
0.53% on VDD and 0.73% on VSS, coverage 100% of lines and branches, mutants 28
of 30 and 19 of 20 (survivors 15, 21 and 96, as in release 1.0). DRC ran on the
windows that sign-off draws.

The release bars (``--release``)::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 726 s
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
    OPEN  clock_tree (pending): register latency spread 66.5 ps over 60 ps at SS; ...
    PASS  latency
    PASS  selftest
    PASS  scan_shift_selftest
    OWN CHECKS PASS (1 pending)

The clock-tree row is open under its key in ``signoff/pending`` with the
figures of ``runs/r11_clock_tree.rst``: register spread 66.5 ps at SS against
60 ps, and ``u_map.u_gain_ram3``'s clock 50.3 ps ahead of its feeding
registers against 40 ps. The spare check counts 66 clusters, 1,056 cells, and
every register within 22.1 um of one.

Hand-off views
==============

``make handoff`` built every view, the committed LEF and the four functional
models equal the ones just built (sign-off's rebuilt check, 5 items), and
``checks/views.py`` held every arc of the eight models to block STA on the same
database and the test parent to flat timing::

    Pessimism of the models against block STA at every port bit (ps, bound 5.0)
    mode   corner arc                 least     most
    func   ss     setup               +1.86    +2.46
    func   ss     hold                +1.45    +2.16
    func   ss     latest output       +1.28    +2.12
    func   ss     earliest output     +1.88    +2.57
    func   ff     setup               +1.90    +2.28
    func   ff     hold                +1.71    +2.08
    func   ff     latest output       +1.60    +2.16
    ...
    Slack at the test parent's registers, flat less with the models (ps, bound 22.0)
    mode   corner paths               least     most
    func   ss     inputs setup        +6.37    +7.36
    func   ss     inputs hold         +5.19   +10.71
    func   ss     outputs setup       +4.70    +6.87
    func   ss     outputs hold        +6.22    +7.25
    func   ff     inputs setup        +3.41    +4.47
    func   ff     inputs hold         +3.80    +6.26
    func   ff     outputs setup       +3.48    +4.69
    VIEWS PASS: pin table, LEF, 8 models, 2 netlists, 2 SDCs and GDS agree; the models lie within 5.0 ps of block STA and 22.0 ps of flat timing, never optimistic

Not checked
===========

DRC ran on the windows that the sign-off command draws, and the SRAMs have
typical views only, so their timing carries 10% derate and the power and drop
figures are estimates. ``fcp_pg.v`` was not run through LVS against
``fcp.gds``. The test parent's own nets carry no parasitics, and the model
bound against flat timing holds only for the drivers that the integration
notes name.

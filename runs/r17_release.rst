=========================================
r17: release 1.3 from a fresh clone
=========================================

The release run builds commit 8be9449 from a fresh clone of main with an
empty build folder, at the pinned 8 threads: ``make signoff`` (release 1.2's
final database rebuilt from commit 686e29b, the new RTL's synthesis, the
metal-only ECO, its timing against the base, the hand-off views,
``signoff run signoff/fcp.toml`` and the own scripts), then
``signoff run signoff/fcp.toml --release``, ``make handoff`` and
``signoff run signoff/fcp.toml --record``. The release bars and the record were
started as soon as the sign-off run of ``make signoff`` had passed, beside its
own scripts.

::

    10:34 clone of 8be9449, empty build folder, make signoff (NUM_THREADS 8)
    10:35 make base: git archive of 686e29b, its flow from synthesis
    10:47 clock trees    11:02 global route    11:44 detailed route
    12:20 the base flow's ECO    12:23 Vt stage, fill, GDS
    12:23 base: build/base/build/flow/6_final.odb equals release 1.2's final database
          (sha256 a6b2d88ce1457ea8a21262b7e8fc6a08e97dcd85b9857c98b277fd300b9510f0)
    12:24 metal-only ECO: patch (7 spare cells)
    12:40 metal-only ECO: one routing round, final views, GDS
    12:48 ECO timing against the base, SS and FF
    13:16 make handoff: VIEWS PASS
    13:34 signoff run: SIGNOFF PASS fcp: 31 passed
    14:04 checks/own.sh: OWN CHECKS PASS (2 pending, clock_tree and eco_timing)
    14:05 signoff run --record: SIGNOFF PASS fcp: 30 passed, runs/signoff.csv written
    14:05 signoff run --release: SIGNOFF PASS fcp: 31 passed
    14:06 make handoff: every view up to date, VIEWS PASS; make eco-picture

The release run of commit 1ce68ea (the ECO of run r15) was started at 09:54
and stopped at 11:34 in the base's flow, once run r16 had shown the taps on
buffered copies; no figure comes from it. The base's flow ran beside it for
its first hour and beside run r16's own timing and partial sign-off, which
slowed it (1 hour 49 minutes to the base's GDS, against 1 hour 46 minutes in
run r14).

``make signoff`` took 3 hours 32 minutes of wall time, with 16.1 GB at the
peak. After it, the CI of the same commit ran on a clean clone with an empty
HOME and an emptied environment (PATH only) at 4 threads: ``.ci/run`` passed
in 1,291 s.

The base database equals release run r14's (sha256 above). The ECO's final
DEF is byte-identical to that of development run r16 (4 threads), and its
own timing report equals r16's line for line.

The metal-only ECO
==================

The ECO stage took 16.4 minutes at 8 threads (12:23:45 to 12:40:11, by the
stages' log times): the patch 16 s, one routing round 15.9 minutes, the final
views and the GDS 19 s::

    Tap phase_n has no buffered copy and stays on _000841_
    Tap under_n moves from _000846_ to the buffered copy net14631 (place14632)
    Tap valid_n moves from _009560_ to the buffered copy net14998 (place14999)
    Tap write_n moves from _009545_ to the buffered copy net14997 (place14998)
    ECO patch: 7 spare cells, 11 nets to route (4 of them rerouted), 6 tapped nets to branch
    ECO check: 5 markers on a patch net alone
    ECO check: 0 markers between a patch net and another net in the patch region
    ECO route: clean after 1 rounds

The five markers are of one end-of-line rule on ``eco_under_decided`` alone,
at one jog; the sign-off's routing and DRC checks passed.

Spares used (``build/eco/eco_spares.tsv``):

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function
   * - ``spare_c49_nor0``
     - ``NOR2x1``
     - ``under_decided = deciding & under``
   * - ``spare_regs_nor1``
     - ``NOR2x1``
     - STATUS decode and ``command_valid``
   * - ``spare_regs_flop1``
     - ``DFFHQNx1``
     - ``under_floor_seen`` (QN = ``!under_floor_seen``)
   * - ``spare_regs_aoi0``
     - ``AOI21x1``
     - ``under_floor_seen & !(STATUS read)``
   * - ``spare_regs_mux0``
     - ``AO22x1``
     - ``!rst & (under_decided | kept)``, the flag's next state
   * - ``spare_regs_oai0``
     - ``OAI21x1``
     - ``!(read_local[3] terms & !(STATUS decode & under_floor_seen))``
   * - ``spare_regs_inverter0``
     - ``INVx2``
     - ``read_local[3]`` terms with ``under_floor_seen``

Nets (``build/eco/eco_nets.txt``): 7 new nets; 4 rerouted, which lost a pin
to the patch (``_010996_``, the old ``B2`` input of ``read_local[3]``'s
``AOI22``, now at ``spare_regs_oai0/B``, and the tie nets
``spare_c49_tielo``, ``spare_regs_tielo``, ``spare_regs_tiehi``); 6 tapped
nets that keep every old shape and gain a branch (``_000841_``,
``net14631``, ``_011013_``, ``net14998``, ``net14997`` and the reset leaf
``net14922``). No net outside the patch was routed.

The ``[frozen]`` check against the rebuilt base::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 17
    base_layers, pins, pin_order, outline, clock_tree: 0 changes
    layers V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes

The masks that changed are M1 (the enclosures of V1 vias), V1, M2, V2, M3,
V3 and M4.

Timing
======

Own extraction with the kit's rules, one corner a session, ``fcp_func.sdc``
with its derates and uncertainty (``build/eco/reports/eco_timing.txt``). The
worst path through each patch cell:

.. list-table::
   :header-rows: 1

   * - spare
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``spare_c49_nor0``
     - +507.4
     - +96.5
     - +678.2
     - +39.6
   * - ``spare_regs_nor1``
     - +349.6
     - +244.3
     - +608.8
     - +120.6
   * - ``spare_regs_flop1``
     - +651.0
     - +77.2
     - +755.9
     - +34.0
   * - ``spare_regs_aoi0``
     - +349.6
     - +77.2
     - +608.8
     - +34.0
   * - ``spare_regs_mux0``
     - +333.2
     - +77.2
     - +579.1
     - +34.0
   * - ``spare_regs_oai0``
     - +94.8
     - +108.6
     - +463.9
     - +49.2
   * - ``spare_regs_inverter0``
     - +94.8
     - +108.6
     - +463.9
     - +49.2

Every path through a patch cell meets setup by +20 ps and hold at both
corners. Sign-off timing: setup +34.1 ps at SS (release 1.2: +34.0), hold
+4.5 ps at FF (+4.5).

Paths outside the patch, pin by pin against release 1.2's database in the
same extraction: 57 pin checks lose more than 1 ps at SS and 33 at FF. The
target of at most 5 ps is missed:

.. list-table::
   :header-rows: 1

   * - paths
     - loss at SS (ps)
     - slack after (ps)
     - cause
   * - launched by ``u_centroid.phase[6]``, and its scan path
     - 27.9, 21.2
     - +381.3, +732.2
     - its QN net (``DFFHQNx1``, no buffered copy) branches 12 um to ``spare_c49_nor0``
   * - ``command_write`` to the 16 ``response_data`` bits
     - 5.9 to 6.8
     - +212.9 and more
     - the branch on ``command_write``'s ``BUFx2`` copy to ``spare_regs_aoi0``
   * - ``under_floor``, pin ``D`` of the ``OR4`` ``_068753_``
     - 6.8, 6.9
     - +341.5 and more
     - the STATUS decode net ``_011013_``, which branches to two spares (read so in r15, not traced further)
   * - 36 more (``stray_beats``, ``data_written``, ``staging`` and others)
     - 1.0 to 4.6
     - +88.7 and more
     - the same branches, further down

At FF the check lists pin ``D`` of the ``OR4`` ``_068424_`` with 23.1 ps,
although its worst path runs through the patch (+511.8 ps into
``read_local[3]`` through ``spare_regs_oai0``): the check compares the pin's
slack property (507.6 ps) with the path's. ``phase[6]`` loses 11.8 ps at FF
and its scan path 9.2 ps; the other 30 FF losses are 1.0 to 3.6 ps. The row
stays open under ``eco_timing`` in ``signoff/pending``, after three attempts
(``runs/r15_metal_eco.rst``, ``runs/r16_buffered_taps.rst``).

Sign-off
========

::

    figures: bench_frame_cycles=8224 bench_latency_cycles=25 synth_cells=63811 die_area_um2=43398 core_area_um2=41570 cell_area_um2=9075.7 wire_length_um=5.1498e+05 power_mw=29.541 period_ns=0.889 setup_slack_ns=0.034136 hold_slack_ns=0.004533 timed_endpoints=31520 exceptions=18 excepted_endpoints=232 max_delays_ns=0.889
    SIGNOFF PASS fcp: 31 passed; not applicable: antenna, levels, faults

The check lines are in ``r17_signoff.txt``. Among the figures: clock-pin slew
44.1 ps at TT, port skew on ``clk`` 39.0 ps at SS against 44.45 ps, power
29.5 mW at SS with the assumed SRAM power, static drop 0.53% on VDD and 0.73%
on VSS, coverage 100% of lines and branches, mutants 28 of 30 and 19 of 20
(survivors 15, 21 and 96), RTL simulation 35.9 s. The record check compared
all 17 items with ``runs/signoff.csv`` as recorded from r15.

The release bars (``--release``, started at 13:34 beside the own scripts and
the record run) passed every check, with the release bars on ``rebuilt``
(5 of 5: the committed LEF and the four functional models equal the ones just
built), ``drc`` (3 of 3), ``mutants`` (2 of 2) and ``record`` (17 of 17)::

    SIGNOFF PASS fcp: 31 passed; not applicable: antenna, levels, faults

The ``--record`` run wrote ``runs/signoff.csv``; against the record of r15 it
changed setup by +2 fs, power by -0.1 uW and wire length by -9 um. The mutant
survivors differ between the three sign-off runs of the same database: 15,
21 and 96 in that of ``make signoff``, 15, 30 and 96 in the ``--release`` and
``--record`` runs.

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
    OPEN  eco_timing (pending): setup at u_centroid.phase[6]_reg/CLK loses 27.9 ps at SS, over 5 (and 23 more)
    PASS  selftest
    PASS  scan_shift_selftest
    OWN CHECKS PASS (2 pending)

The spare check on the final database (excerpt of ``build/checks/spares.log``)::

    kind       cell                   per cluster  planned   used  remaining
    tielo      TIELOx1_ASAP7_75t_L              1       66      0         66
    tiehi      TIEHIx1_ASAP7_75t_L              1       66      0         66
    flop       DFFHQNx1_ASAP7_75t_L             2      132      1        131
    gate       ICGx1_ASAP7_75t_L                1       66      0         66
    nand       NAND2x1_ASAP7_75t_R              2      132      0        132
    nor        NOR2x1_ASAP7_75t_R               2      132      2        130
    inverter   INVx2_ASAP7_75t_R                2      132      1        131
    mux        AO22x1_ASAP7_75t_R               1       66      1         65
    aoi        AOI21x1_ASAP7_75t_R              1       66      1         65
    oai        OAI21x1_ASAP7_75t_R              1       66      1         65
    xnor       XNOR2x1_ASAP7_75t_R              1       66      0         66
    buffer     BUFx2_ASAP7_75t_L                1       66      0         66
    all                                                         7       1049
    spares: 132 tie nets and 917 open outputs of the remaining spares checked
    spares: 65 of 66 clusters hold a free spare of every kind

Every register lies within 22.1 um of a complete cluster (``u_crop.out_sums[12]``);
165 registers have a new nearest complete cluster, since cluster ``regs`` no
longer holds every kind, and are listed by the check. Flop fanout after
routing is 19 at most (limit 24), the SLVT share 6.97%.

Hand-off views
==============

``make handoff`` built every view from the ECO's database, and
``checks/views.py`` held the eight models to block STA and the test parent to
flat timing: the models lie 1.32 to 2.58 ps over block STA (bound 5 ps) and
3.41 to 10.66 ps under flat timing (bound 22 ps), the same figures as release
1.2's. The LEF and the pin table equal release 1.2's (sign-off's rebuilt
check)::

    VIEWS SELFTEST PASS: 22 broken copies caught
    VIEWS PASS: pin table, LEF, 8 models, 2 netlists, 2 SDCs and GDS agree; the models lie within 5.0 ps of block STA and 22.0 ps of flat timing, never optimistic

The picture of the patch is ``r17_patch.png`` (``make eco-picture``): the
used spares in red, the free ones in magenta, the tapped base cells in
yellow, and the patch's wires by layer.

Not checked
===========

- DRC ran on the 92 of the die's 459 windows that the sign-off command draws.
  The patch region was checked whole by the router's checker only.
- The flop of the patch is in no scan chain, and the four gates in front of it
  are not covered by scan capture (integration notes, section Metal-only ECO).
- The SRAMs have typical views only, so their timing carries 10% derate and
  the power and drop figures are estimates. ``fcp_pg.v`` was not run through
  LVS against ``fcp.gds``.

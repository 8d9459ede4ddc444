===================================================================
r13: setup margin before the Vt stage, and the clock tree's drift
===================================================================

Run r13 is the flow of release 1.2 in the working checkout, at 8 threads. Its
only change against run r11 is the ECO's setup margin (``flow/settings_eco.tcl``,
15 to 45 ps), so the stages from synthesis to detailed routing were kept from
r11 by their content keys and the flow started again at the ECO.

Setup before the Vt stage: the reading
======================================

Run r11 missed the +10 ps target before the Vt stage on one path,
``u_map.tag_s1[2]_reg`` to ``u_map.out_codes[25]_reg`` at -6.1 ps, the tile
select of the map slices, which reaches all eight lanes through a tree of
repeaters. The same path on r11's routed database before the ECO, with the
same OpenROAD extraction, had +28.5 ps, so the ECO's repair at a 15 ps margin
left it alone. The ECO then removes every signal wire and routes the block
again. On the rerouted database the same cells gave the path 33.3 ps more:
the wire from ``place11995`` (21 loads, 41 fF) to ``place11982`` took 20.0 ps
more, and each later stage 1 to 5 ps more with the slower slews (SS, one
corner a session)::

    stage                                 routed (r11 5_2)   rerouted (r11 5_3)
    place11982/Y (BUFx6f)                   113.3 ps           133.3 ps
    place11979/Y (BUFx2)                     71.3 ps            71.5 ps
    _109314_/Y (OA31x2)                      83.8 ps            84.6 ps
    _109357_/Y (AOI22x1)                    106.0 ps           111.6 ps
    slack                                   +28.5 ps            -6.1 ps

The full reroute is kept, since an incremental route of the touched nets left
the router with millions of markers against the wires that stayed (runs r05 and r06).
The margin of the repair must then cover what a reroute can move: 34.6 ps on
the worst path of r11, so the repair now works to 45 ps, 10 ps above it.

Result
======

On r11's routed database the ECO found 295 endpoints under 45 ps (worst
-59.8 ps, the map read words to the register file's staging row) and brought
all of them to +45.0 ps on its estimate: 389 cells resized (79 up, 310 to a
faster Vt), 19 pin swaps, 2 cloned gates, and 34 buffers for 25 slew misses,
then 12 hold buffers for 11 endpoints. After the full reroute, on OpenROAD's
extraction of the ECO's database (``reports/5_4_vt_groups_before.txt``), every
path group keeps more than +10 ps before the Vt stage:

.. list-table::
   :header-rows: 1

   * - path group
     - r11
     - r13
   * - ``clk``
     - -6.1 (``u_map.tag_s1[2]`` to ``u_map.out_codes[25]``)
     - +34.0 (``u_centroid.sign_generate[0][0]`` to ``u_centroid.tracked_x[6]``)
   * - ``ring_clk``
     - +2,310
     - +2,311.7
   * - path delay (reset)
     - +457.1
     - +458.8
   * - endpoints under +30 ps
     - 18
     - 0

The read-back legs keep their margins: +136.0 ps to the gain table's word,
+524.5 ps to its address and +421.7 ps to the answer. The Vt stage found no
setup miss at its 15 ps margin and swapped no cell (3 in r11, 6 in release
1.0).

Sign-off
========

``signoff run signoff/fcp.toml --record`` on r13's final database, with the
reference views renewed from r13's ``make handoff`` (VIEWS PASS)::

    figures: bench_frame_cycles=8224 bench_latency_cycles=25 synth_cells=63727 die_area_um2=43398 core_area_um2=41570 cell_area_um2=9075.7 wire_length_um=5.1483e+05 power_mw=29.541 period_ns=0.889 setup_slack_ns=0.034022 hold_slack_ns=0.004535 timed_endpoints=31518 exceptions=18 excepted_endpoints=232 max_delays_ns=0.889
    SIGNOFF PASS fcp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check wrote its 15 figures to ``runs/signoff.csv`` and compared
none. Against r11:

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r13
   * - setup at SS (sign-off)
     - +20.5 ps (``u_control.u_regs.staging[131]``)
     - +34.0 ps (``u_centroid.tracked_x[6]``)
   * - hold, worst corner (FF)
     - +4.9 ps
     - +4.5 ps (``u_map.tag_s1[4]`` to ``u_control.u_regs.staging[34]``, a scan input)
   * - port skew on ``clk`` at SS (limit 44.45 ps)
     - 37.2 ps
     - 39.0 ps
   * - clock-pin slew at TT
     - 44.0 ps
     - 44.1 ps
   * - power at SS
     - 29.50 mW
     - 29.54 mW
   * - static drop, VDD / VSS
     - 0.53% / 0.73%
     - 0.53% / 0.73%
   * - cell area
     - 9,073.2 um2
     - 9,075.7 um2
   * - standard cells, SLVT share
     - 69,172, 6.60%
     - 69,174, 6.97%
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (survivors 15, 21 and 96; 24 set aside)

The own scripts (``checks/own.sh``) pass with the one pending row
``clock_tree``: register latency spread 68.0 ps at SS (r11: 66.5 ps), SRAM
lead on the feeding registers 25.7 to 49.9 ps at SS and 9.0 to 24.6 ps at FF,
clock-pin slew 44.1 ps at TT, 2,118 hold buffers (1,914 at the clock tree
stage, 192 at global route, 12 in the ECO). Register insertion at SS is 348.5
/ 371.1 / 416.5 ps (least / mean / greatest), at FF 208.1 / 221.6 / 251.2 ps.
The hand-off models lie 1.3 to 2.6 ps over block STA and 3.4 to 10.7 ps under
flat timing in the test parent, as in r11.

Clock tree: why the routed spread exceeds the stage's
=====================================================

No change was made to the clock tree in r13; its figures moved only with the
reroute. The two clock-tree targets still open were read once more on r11's
databases, to find why the register spread met its 60 ps at the clock tree
stage (57.8 ps) and missed it after routing (66.5 ps). Each register's clock
latency at SS was read three ways: on the clock tree stage's database with the
stage's estimate (clock wires as M5), on the ECO's database with the same
estimate, and on the ECO's database with the routed extraction.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - stage estimate (ps)
     - routed extraction (ps)
     - change, same database (ps)
   * - interpolation, square root, crop, centroid, bin, output
     - 4,046
     - 381.0 to 411.4
     - 352.0 to 381.8
     - -30.8
   * - gain unit, without the table entries
     - 858
     - 380.7 to 423.1
     - 350.2 to 408.7
     - -33.1
   * - map slices and frame checker
     - 532
     - 380.4 to 413.1
     - 349.7 to 410.3
     - -34.0 and -32.9
   * - register file and ring
     - 619
     - 381.0 to 412.7
     - 364.7 to 409.8
     - -14.5
   * - gain-table entries (small gates' tree)
     - 768
     - 403.9 to 412.0
     - 404.9 to 415.6
     - +1.6
   * - spare flops
     - 132
     - 404.9 to 438.2
     - 393.5 to 416.2
     - -17.2

The last column compares the two readings of the ECO's database, the third
and fourth the stage's estimate with the routed extraction. The placement
moves of the later stages change the latencies by less than 5 ps; the rest is the difference between the estimate and the routed wires.
Along one path of each kind (a register of ``u_interp``, one of a gain-table
entry, one of the register file), the wire from the ``clk`` port to the tree
is routed 16 to 20 ps faster than estimated, which all registers share. Below
it the pipeline's gate, branch and leaf buffers each come up to 3 ps faster
(14.5 ps over ten cells), while the
root net of the register file's tree, on which the small gates' tree is
tapped, is routed 11 to 15 ps slower than estimated and the gates' tree root
behind it 7 ps slower. The gain entries, balanced to the mean on the
estimate, thus end about 35 ps later than the pipeline registers after
routing. The SRAM clock pins come 25.5 to 37.9 ps earlier on the routed
extraction than on the estimate of the same database, while the register mean
comes 26.0 ps earlier, so an SRAM's lead can grow by up to 12 ps after the
stage: ``u_map.u_gain_ram3`` (-37.9 ps) went from 29.5 ps ahead of the mean at
the stage to 50.3 ps ahead of its feeding registers routed.

A balancing on the estimate alone can therefore not meet 60 ps where two parts
of the tree drift apart by 35 ps. The next step is to balance the groups once
more on parasitics closer to the routed wires: after global routing, on the
global routes' parasitics, or on an estimate whose clock wire resistance and
capacitance are fitted per tree level to an extraction. It was not tried in
this run, which kept the clock tree of r11.

Two readings after the release build of r13's flow narrow that down (scratch
sessions on the same databases, nothing written back):

- Global-route parasitics do not foresee the drift. On the clock tree stage's
  database after a global route with the flow's settings, the latencies at SS
  on the global routes' parasitics are 9 to 10 ps later than the estimate for
  the pipeline registers and 17.8 ps later for the gain-table entries, a
  difference of about 9 ps between them where the routed extraction shows
  about 33 ps. A balancing at global route would thus undo only a quarter of
  it.
- A correction on the routed database would reach the spread target. On r13's
  ECO database with the routed extraction, one ``BUFx12f`` put in front of
  the clock pin of ``u_pipeline_gate.u_icg`` (the gate of 4,389 registers,
  its own wires unextracted) takes the register spread at SS from 68.0 to
  56.3 ps (least 348.5 to 360.2 ps, greatest 416.5 ps unchanged), and a
  second one to 52.8 ps. The map SRAMs stay where they are, so their feeding
  registers move away from them: ``u_map.u_gain_ram3``'s lead would grow by
  up to the same 12 ps unless its gate is delayed as well. Such a step needs
  its own hold repair and reroute in the ECO stage, and was not built.

Not checked here
================

The extraction used for the setup figures before the Vt stage is OpenROAD's
on the ECO's database, as in r11; the sign-off figures are the sign-off
command's. The drift reading used r11's databases (release run r12's copy),
one corner (SS) a session.

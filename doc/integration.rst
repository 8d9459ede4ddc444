==============================================================
Frame conditioning pipeline (fcp): integration notes
==============================================================

``fcp`` is one flat hard macro in ASAP7, 260.928 x 166.32 um, clocked at
1.125 GHz in release 1.3 and at 1.2 GHz in the faster speed grade. Pixels
enter on the west edge and bins leave on the east edge. The clocks, resets,
the register ring and the scan ports are on the south edge, and the north edge
has no pins. Inside, the five map SRAMs stand along the north edge and the
pipeline runs west to east in the band below them (see the specification,
*Frame conditioning pipeline (fcp): specification*, section Physical plan).
Signals use M1 to M7 and the supplies M8 and M9, with the
block's supply pins on M9.

Every figure that a new run can change is in the table of run figures at the
end, and names the run that made it. The figures and files in these notes are
those of release 1.3, and the section Speed grade 1.2 GHz gives what differs in
the faster grade.

Views
=====

``make handoff`` builds the views from the final database into
``build/handoff`` and checks them against each other. To build them from a
copy of another run's final files, give its folder as ``HANDOFF_SOURCE``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``fcp.gds``
     - the signed-off stream, fill included; the five ``fakeram7_256x256`` and the two ``fakeram_32x46`` cells in it are empty, since the kit has no layout for them
   * - ``fcp.lef``
     - abstract: outline, signal pins where the floorplan placed them, VDD and VSS on M9, obstructions
   * - ``fcp.v``
     - netlist for timing and simulation, without fill, decap and tap cells
   * - ``fcp_pg.v``
     - netlist for LVS, every cell with its VDD and VSS pins, fill, decap and tap cells included
   * - ``fcp_ss.lib``, ``fcp_ff.lib``
     - timing models of mode ``func`` at SS and FF, latest arcs
   * - ``fcp_ss_early.lib``, ``fcp_ff_early.lib``
     - timing models of mode ``func`` at SS and FF, earliest arcs
   * - ``fcp_shift_ss.lib``, ``fcp_shift_ff.lib``
     - timing models of mode ``shift`` at SS and FF, latest arcs
   * - ``fcp_shift_ss_early.lib``, ``fcp_shift_ff_early.lib``
     - timing models of mode ``shift`` at SS and FF, earliest arcs
   * - ``fcp_ss.spef``, ``fcp_ff.spef``
     - parasitics of the final layout
   * - ``fcp_func.sdc``, ``fcp_shift.sdc``
     - the block's constraints of each mode, standing alone (ps, fF)
   * - ``views.txt``
     - result of the view check: the worst slacks of both SDCs, and how far the models lie from block STA and from flat timing in a test parent

The LEF and the four functional models are also committed in ``views/`` as
reference copies. The sign-off run compares them with the ones just built, so
a run that changes them needs the copies renewed.

The kit has one set of extraction rules, so ``fcp_ss.spef`` and
``fcp_ff.spef`` hold the same extraction. The SRAM macros have typical views
only, which serve both corners.

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``, which
puts one obstruction over the whole block on every layer. On M9 that
obstruction would cover the supply pins, so the hand-off script cuts it down to
the gaps between the supply straps. The netlists are written by
``write_verilog``, and their port lists are put in the order of the pin table
below. The timing models are characterized from block STA, as the section
Timing models below describes.

The hand-off SDC is the project's SDC with every helper call, variable and
loop resolved, its comments kept and the clocks propagated. For each clock it
names the register nearest the mean clock arrival at SS and FF together, where
the project SDC picks one anew at each corner. A port path's slack can then
differ between the two by the difference of the two registers' early or late
arrival (at most 1.5 ps in run r19, against 2.6 ps when the hand-off SDC named
the register picked at SS alone), which the hand-off check measures and allows.
``views.txt`` lists both sets of slacks, the allowance and the reference
registers.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
   * - die (block boundary)
     - 260.928
     - 166.32
   * - core
     - 256.608
     - 162.0

Every signal pin is a 0.024 x 0.24 um shape on the block boundary, on M4 on
the west and east edges and on M5 on the south edge. Pins are spread evenly,
0.576 um apart on the west edge, 0.96 um on the east edge and 3.456 um on the
south edge. The order counts from the south end on
the west and east edges and from the west end on the south edge, and every bus
runs bit 0 first. For example, ``m_axis_tuser[0]`` is the 65th pin from the
south end of the east edge.

The table is written from the final database by ``flow/handoff_abstract.tcl``
(``build/handoff/pins.tsv``). ``checks/views.py`` holds it against that file,
the LEF pins (edge, place, layer, direction), the Liberty pins and buses of all
eight models, and the port order of both netlists, and fails on any difference.

.. list-table:: Pins
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - layer
     - order along the edge
   * - ``s_axis_tdata``
     - in
     - 128
     - west
     - M4
     - 1 to 128
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - M4
     - 129
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - M4
     - 130
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - M4
     - 131
   * - ``scan_in``
     - in
     - 16
     - south
     - M5
     - 1 to 16
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - 17
   * - ``scan_out``
     - out
     - 16
     - south
     - M5
     - 18 to 33
   * - ``rst_n``
     - in
     - 1
     - south
     - M5
     - 34
   * - ``clk``
     - in
     - 1
     - south
     - M5
     - 35
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - M5
     - 36
   * - ``ring_clk``
     - in
     - 1
     - south
     - M5
     - 37
   * - ``ring_in_data``
     - in
     - 16
     - south
     - M5
     - 38 to 53
   * - ``ring_in_valid``
     - in
     - 1
     - south
     - M5
     - 54
   * - ``ring_in_first``
     - in
     - 1
     - south
     - M5
     - 55
   * - ``ring_out_data``
     - out
     - 16
     - south
     - M5
     - 56 to 71
   * - ``ring_out_valid``
     - out
     - 1
     - south
     - M5
     - 72
   * - ``ring_out_first``
     - out
     - 1
     - south
     - M5
     - 73
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - M4
     - 1 to 64
   * - ``m_axis_tuser``
     - out
     - 13
     - east
     - M4
     - 65 to 77
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - M4
     - 78
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - M4
     - 79

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
     - drives
   * - ``clk``
     - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns
     - pipeline, register file, SRAMs, FIFO compute sides, scan chains 0 to 14
   * - ``ring_clk``
     - ``ring_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - ring node, FIFO ring sides, scan chain 15

The two clocks are asynchronous to each other and meet only in the block's
own synchronizers and FIFOs, so the parent needs no timing between them at the
block's pins. Each clock port drives one clock tree inside the block. The
models carry each tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on the clock pin, and every setup, hold and clock-to-output arc already
includes the tree. The SRAMs of the compute tree are clocked ahead of the
registers on purpose (see the specification, section Physical plan), which
gives the spread between the shortest and the longest path of ``clk``. A parent
tree that balances the block against its own registers should aim at the mean
clock arrival at the block's registers, which is also the reference of the port
budgets below. Both are in the table of run figures.

Resets
======

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain. Both
are active low and asynchronous at the pins, and each passes through a
synchronizer on its own clock inside the block. The parent can assert and
release them in any order, alone or together, but must hold each low for at
least 40 ns with both clocks running, because the synchronizers, the crossing
of each domain's reset into the other and the FIFO reset handshake all need
clock edges.

.. list-table::
   :header-rows: 1

   * - reset
     - first transfer accepted after its release
   * - ``rst_n``
     - the ``s_axis`` beat sampled at the second ``clk`` edge after the first edge that samples ``rst_n`` high; a ring request whose header is sampled at the third or fourth ``ring_clk`` edge after the last edge that samples ``rst_n`` low
   * - ``ring_rst_n``
     - the ring word sampled at the second ``ring_clk`` edge after the first edge that samples ``ring_rst_n`` high

Earlier beats and ring words are ignored. The full rules, with what each reset
clears, are in the specification (section Resets) and the interface document
(*Frame conditioning pipeline: interface*, section Register ring).

Port budgets
============

The block is signed off against the budgets below, and the parent must meet
them. Each counts from the mean clock arrival at the block's registers, which
the hand-off SDC names as the ``-reference_pin`` of every port delay. An input
budget is the latest time the data may arrive after that edge, an output budget
the time the parent leaves for its own path after the block's output is valid.
Every port is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF at
sign-off.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``s_axis_*``
     - ``clk``
     - input 400 ps after, held at least until the edge
     - as in ``func``
   * - ``m_axis_*``
     - ``clk``
     - 355 ps left to the parent (valid 534 ps after the edge)
     - as in ``func``
   * - ``ring_in_*``
     - ``ring_clk``
     - input 2.0 ns after, held at least until the edge
     - as in ``func``
   * - ``ring_out_*``
     - ``ring_clk``
     - 2.0 ns left to the parent
     - as in ``func``
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - as ``s_axis_*`` and ``m_axis_*``
     - 2.0 ns each way
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 2.0 ns each way
     - 2.0 ns each way
   * - ``rst_n``, ``ring_rst_n``
     - own clock
     - at most 889 ps from the pin to the synchronizer, no hold check
     - as in ``func``

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, so it has no
budget and no model has an arc on it. The block was not timed for a change of
``scan_en``, so the parent changes it only while both clocks are stopped.

In mode ``shift``, OpenSTA passes no clock edge through a clock gate whose
``SE`` pin is held at 1, and leaves the registers behind the gates unclocked.
The ``shift`` models are therefore written with the gates' ``SE`` pins held at
0, which lets the clocks through as the sign-off sees them. A standalone
OpenSTA run of ``fcp_shift.sdc`` has the same gap and times only the ungated
registers.

Timing models
=============

Each mode and corner has a pair of models. The late model (``fcp_ss.lib``)
holds the latest change of every output bit after its clock edge, and the early
model (``fcp_ss_early.lib``) the earliest one. Both hold the setup and the hold
requirement of every input bit. Every arc carries the block's own on-chip
variation as its sign-off applies it, 5% early and late on cells and nets and
10% on the SRAMs, and none carries clock uncertainty. The parent adds its own
uncertainty on the block's pins as on any other register. The clock pins carry
the earliest and the latest clock arrival at the block's registers and SRAMs,
with the same derates, as ``min_clock_tree_path`` and ``max_clock_tree_path``.
The reset pins have a setup arc only, which holds the block's own bound of
889 ps from the pin to the synchronizer, without clock latency.

The models are loaded in pairs, the late model for setup and the early model
for hold. In OpenSTA and OpenROAD, with the kit's libraries of the same corner
already read:

::

    read_liberty -max fcp_ss.lib
    read_liberty -min fcp_ss_early.lib
    set_timing_derate -early 1.0 -cell_delay [get_cells u_fcp]
    set_timing_derate -late 1.0 -cell_delay [get_cells u_fcp]

The two derate lines keep the parent's own derates off the block's instance
(here ``u_fcp``), since the models carry the block's variation already. With
scenes, the pair goes into ``define_scene`` as ``-liberty_max`` and
``-liberty_min``. A session that loads only the late model times hold paths
from the outputs with the latest arcs, which can hide hold misses, and one
that loads both corners at once mixes them. Time one corner a session, as
sign-off does.

The models are characterized from block STA of the final database, one session
for each mode and corner with only that corner's libraries loaded. Each input
is launched at its clock's edge at the pin, and each output delay is taken
from that edge. The arcs are tables against the slew at the clock pin (5 to
160 ps), the slew at the input pin (2.5 to 320 ps) and the load on the output
pin (0.5 to 64 fF), and OpenSTA extrapolates beyond them. The clock slew acts
only on the clock trees, and the input slew and output load only on the port
nets, so their effects add. Each is swept with the other at one point, and the
tables hold the sums (they differ from a full sweep by 0.002 ps at most).
Every arc is then moved 2 ps to the pessimistic side, which covers the error
of linear interpolation between the table points.

Several pins have long nets inside the block, whose resistance shields part of
their capacitance from a driver in the parent. A Liberty pin has one
capacitance, so the late model gives each input pin the whole capacitance of
its net and the early model only the part ahead of the net's resistance (the
near capacitance of its pi model). A driver's delay then comes out late enough
for setup and early enough for hold, whatever the driver, but the gap grows
with the shielded capacitance and with a weaker driver. The parent must drive
the four pins below with a ``BUFx12f_ASAP7_75t_L`` or a stronger cell at the
pin, and every other input with at least a ``BUFx2_ASAP7_75t_L``, the
sign-off's driving cell.

.. list-table::
   :header-rows: 1

   * - pin (SS)
     - whole net (fF, late model)
     - near part (fF, early model)
   * - ``clk``
     - 20.6
     - 4.0
   * - ``s_axis_tvalid``
     - 18.0
     - 2.6
   * - ``ring_clk``
     - 9.4
     - 1.0
   * - ``ring_in_valid``
     - 6.4
     - 1.9

On every other input at most 2.3 fF lies behind the net's resistance.

The models are never more optimistic than block STA or flat timing. Against
block STA on the same database they are at most 5 ps pessimistic, the guard
and the interpolation error. In a parent that drives the pins as above, the
pin capacitances add to a check the driver's delay across the shielded
capacitance of its data pin and of its clock pin. By the kit's tables that is
at most 17 ps at SS, since a ``BUFx12f_ASAP7_75t_L`` takes 0.48 to 0.55 ps/fF
between 5.8 and 23 fF and ``clk`` and ``s_axis_tvalid`` shield 16.6 and
15.4 fF. The slew that the driver gives the pin moves the arcs much less. A
slack with the models therefore lies at most 22 ps below flat timing. The worst
check of the test parent lies 14.4 ps below it, and nine checks in ten lie 5
to 9 ps below it at SS and 3.5 to 5.6 ps at FF (table of run figures).
The hand-off check (``checks/views.py``) holds both bounds. It sets
every arc of every port bit in all eight models beside block STA at two
points between the table points, and it times a test parent
(``tests/cases/handoff_parent.v``, with a register at every signal pin of the
block and the drivers above) once with the models and once flat with
``fcp.v`` and the SPEF, in both modes at both corners. Flat timing of the
block in a parent remains the sign-off of its boundary paths.

Scan
====

Every flop except the first stage of a synchronizer is a scan flop, in 16
chains, each inside one clock domain. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. In mode ``shift``, ``scan_en`` is 1, which selects every scan
input and opens every clock gate, and both clocks shift at 100 MHz (10 ns).
The chain lengths below are those of run r13, whose scan stitching is that of
run r11. The compute chains differ by at most one flop.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flops)
     - pattern at ``scan_out``
   * - 0
     - ``clk``
     - 456
     - true
   * - 1 to 14
     - ``clk``
     - 455
     - inverted
   * - 15
     - ``ring_clk``
     - 239
     - inverted

Every chain flop has only an inverting output, so a chain of odd length
delivers its pattern inverted. The lengths and the first and last flop of each
chain are in the flow's scan report (``build/flow/reports/scan_chains.txt``).
Each chain lies inside one clock domain, so a parent that joins a ``clk``
chain to a ``ring_clk`` chain needs a lockup latch between them.

Metal-only ECO
==============

Release 1.3 is release 1.2 with one metal-only ECO: ``STATUS`` bit 3
``under_floor_seen`` (interface document, section Registers) is built from
spare cells, and the base layers, pins and outline of release 1.2 stay as they
were. A chip that has taken release 1.2 changes only its metal masks M1 to M4
and the vias V1 to V3 for it. The LEF and the pin table are those of
release 1.2.

The new register is a spare flop (``DFFHQNx1``) beside the register file,
clocked by ``clk`` on the leaf of the tree that release 1.2 gave it, and the
logic around it uses six more spare gates. The flop is in no scan chain, so
the chains, their lengths and their patterns are those of release 1.2 (section
Scan). In ``shift`` mode the flop keeps capturing its functional next state
from whatever the chains hold, so after a scan test its value is arbitrary: a
compute reset or a ``STATUS`` read clears it before use. A scan test neither
sets nor observes it. The four gates in front of it are observed only through
it, so scan capture does not test them, while the two gates behind it feed
``read_local[3]``, which is in a chain.

The patch reads four register outputs. Three of them (``u_centroid.under``,
``command_valid``, ``command_write``) are taken at the output of a repair
buffer that each register already drives, so their branches load the buffer
and not the flop; ``u_centroid.phase[6]`` has no such copy and is tapped at
its ``QN``. Paths inside the block that start at these registers are slower
than in release 1.2 by up to 27.9 ps at SS, with +212 ps or more left; no port
timing changes.

The cells and nets of the patch, the masks it changed and the slack of its
paths are in the release run's record ``runs/r17_release.rst``.

Speed grade 1.2 GHz
===================

The 1.2 GHz grade (release 2.0) is the same block closed at a ``clk`` period of
833 ps, and it drops in where release 1.3 stands. The footprint, the pins with
their order, edges and layers, the register map and the function cycle for
cycle are those of release 1.3. The pixel latency is 25 cycles for the earlier
bins of a split beat, a frame takes 8,224 cycles, and the tracked origin is
written 23 cycles after a frame's last beat. The ring and shift clocks, the port
budgets in ps, the resets with their minimum length, the supply pins and the
routing rules are unchanged. The view check holds the grade's LEF to release
1.3's committed one in size, pins, pin shapes and obstructions, and the grade's
pin table (``pins.tsv``) to release 1.3's pin places.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (commit c9fbb87)
     - 1.2 GHz grade
   * - ``clk`` period in ``func``
     - 889 ps
     - 833 ps
   * - bound from ``rst_n`` and ``ring_rst_n`` to their synchronizers
     - 889 ps
     - 833 ps
   * - ``m_axis_*`` valid after the edge (355 ps left to the parent)
     - 534 ps
     - 478 ps
   * - registers on port paths, from the mean clock arrival (sign-off)
     - within 44.45 ps
     - within 41.65 ps
   * - ring response header after the request header's edge ``k``
     - ``k+6`` or ``k+7``
     - ``k+5``, ``k+6`` or ``k+7``
   * - flop of ``STATUS.under_floor_seen``
     - spare flop outside the scan chains
     - built from the RTL, in a compute-domain chain
   * - constraints
     - ``constraints/fcp_func.sdc``, ``constraints/fcp_shift.sdc``
     - ``constraints/fcp_1200_func.sdc``, ``constraints/fcp_1200_shift.sdc``
   * - sign-off configuration
     - ``signoff/fcp.toml``
     - ``signoff/fcp_1200.toml``
   * - design file
     - ``design.json``
     - ``designs/fcp_1200.json``
   * - views built in
     - ``build/handoff``
     - ``build/fcp_1200/handoff``
   * - reference views
     - ``views/``
     - ``views/fcp_1200/``

In the grade's constraints the period is set once (``set clk_period 833``), and
every one-period bound takes that value, on the reset pins, into the
synchronizers and from the FIFO storage. The hand-off SDC writes the value out
in each of them.

Timing models and clock insertion. The grade's models, netlist, parasitics and
SDC are written from the grade's final database, and its clock tree is built
anew. Every arc, the clock insertion delays on the clock pins and the mean
clock arrival at the registers, which is the reference of the port budgets,
therefore differ from release 1.3's. A parent must time the grade with the grade's models and
balance its tree against the grade's mean arrival, never against release 1.3's
figures in the table of run figures. The rules of the section Timing models on
loading the models and on the drivers of the four long pins apply unchanged.

Power. The dynamic power rises with the clock, by about 7% at the same
activity. The block keeps its 1% share of the static drop and the parent its
2%, and the grade's sign-off holds the block's drop, at the grade's power, to
its 1%.

Register ring. A response can leave one ``ring_clk`` cycle earlier than in
release 1.3, because six periods of 833 ps are 2 ps short of one ``ring_clk``
period. A master that expects no response header before edge ``k+6`` must also
accept ``k+5`` (interface document, section Register ring).

Scan. ``STATUS`` bit 3 is a scan flop like every other, so scan capture covers
it and the gates in front of it, and the section Metal-only ECO does not apply
to the grade. The grade's chain lengths are those of its scan report
(``build/fcp_1200/flow/reports/scan_chains.txt``), not those of the section
Scan.

Power
=====

The block has one supply pair, VDD and VSS (0.63 V at SS). Its pins are the
M9 straps of its mesh, 1.6 um wide and 5.4 um apart for each supply, running
the full height of the block. The first VSS strap has its left edge at
x = 2.71 um and the first VDD strap at x = 5.41 um, and each repeats every
5.4 um (48 VSS and 47 VDD straps). Below them lie an M8 mesh of narrow straps
and the M1 and M2 rails, and no supply metal lies on M3 to M7.

The parent's M9 supply straps must run over the block exactly on the block's
straps, with the same net, width and x positions, and continue past its north
and south edges into the parent's mesh. The parent draws no M8 over the block.
The block's pins reach its boundary at both ends, so the parent can also meet
them there.

The specification allows 3% static drop on each rail. The drop adds up over
the levels, so we give the block 1% and the parent 2%. The parent must deliver
each M9 strap of the block within 2% of the supply at the block's power, and
the block holds its own drop from those straps to its cells within 1%. The
block's power and its own drop are in the table of run figures. Both rest on
estimates, because the SRAM macros have typical-only views. Sign-off adds
4 mW for each 256 x 256 macro and 1 mW for each 32 x 46 macro (22 mW in all)
to what their views give, as the requirements assume.

Routing over and around the block
=================================

The LEF obstructs M1 to M8 over the whole block, and M9 everywhere but on the
supply pins, so the parent routes no signal over the block on any layer. The
block's boundary carries no halo of its own. We suggest a placement halo of
2 um around it, the block's own macro halo, so that the parent's cells leave
room to reach the pins. West and east pins are reached on M4 in the horizontal
direction, south pins on M5 in the vertical direction. The LEF carries no
antenna figures for the pins, so the parent must repair the antenna rules of
the nets to them on its own side.

Register ring master
====================

The block is node ``NODE_ID`` = 1 of the register ring. The interface document
(section Register ring) gives the protocol. The master must follow these
rules:

- a request that comes back unchanged was refused, and the master sends it again later,
- at most four requests to the block can be outstanding, and a fifth is refused,
- the master leaves two consecutive idle slots at least once for every response it expects,
- before ``MAP_CMD`` or ``FLOOR_LO`` it waits for the responses of all earlier writes,
- map access and gain-table writes are carried out only while the pipeline is drained,
- after a compute reset it writes every setting again, since every register returns to its default,
- it repeats a ``MAP_CMD`` or ``FLOOR_LO`` that was refused or left unanswered together with the writes that it needs,
- after a ring reset it repeats every request left unanswered.

What was not checked
====================

- The SRAM macros have typical-only views. In the 1.2 GHz grade their delay
  arcs and their library setup and hold times carry a 10% derate, and the power
  and drop figures are estimates. Release 1.3's constraints derate only the
  macros' delay arcs (clock to ``rd_out``), so its SRAM setup and hold checks
  were timed without the derate, at the typical 50 ps.
- Sign-off's DRC and LVS treat the seven SRAM cells, empty in ``fcp.gds``
  (Views), as black boxes. The chip supplies their layouts and checks DRC and
  LVS across their edges.
- Sign-off ran DRC on 92 of the die's 459 windows, as the sign-off command
  draws them. The other windows were not checked.
- The models were timed in one test parent only, with the drivers of the
  section Timing models. A weaker driver at one of the four long pins is not
  covered by the 22 ps bound.
- The hand-off SDC of ``shift`` was compared only on the registers that
  OpenSTA clocks in that mode.
- ``fcp_pg.v`` was not run through LVS against ``fcp.gds``. The sign-off LVS
  ran on the same database.
- The SS and FF parasitics are one extraction, because the kit has one set of
  rules.
- The LEF has no antenna figures.

Run figures
===========

These figures are read from the final database of the release run r17,
release 1.2 with the metal-only ECO (``make handoff`` on that run's final
files, ``views.txt`` and the models), and from the sign-off run of r17. The two rows of clock tree
arrivals were read from run r13's models and not read again, since the
``[frozen]`` check holds the tree as it was.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` tree, earliest to latest arrival with derates (models, rise, 20 ps at the pin)
     - 259.8 to 392.7 ps
     - 167.4 to 248.9 ps
   * - ``ring_clk`` tree, earliest to latest arrival with derates (models, rise, 20 ps at the pin)
     - 84.3 to 110.0 ps
     - 53.4 to 71.9 ps
   * - mean ``clk`` arrival at the registers (``views.txt``)
     - 371.0 ps
     - 221.6 ps
   * - mean ``ring_clk`` arrival at the registers (``views.txt``)
     - 128.3 ps
     - 74.5 ps
   * - models less block STA, every arc of both modes (``views.txt``)
     - +1.3 to +2.6 ps
     - +1.6 to +2.4 ps
   * - test parent, flat less with the models, inputs (``views.txt``)
     - +5.1 to +10.7 ps
     - +3.4 to +6.2 ps
   * - test parent, flat less with the models, outputs (``views.txt``)
     - +4.7 to +7.2 ps
     - +3.5 to +4.4 ps
   * - worst setup slack of ``fcp_func.sdc`` (``views.txt``)
     - +34.14 ps
     - +297.32 ps
   * - worst hold slack of ``fcp_func.sdc`` (``views.txt``)
     - +11.10 ps
     - +4.53 ps
   * - block power (sign-off, SS)
     - 29.5 mW
     -
   * - static drop inside the block (sign-off)
     - 0.73% on the worse rail
     -

=====================================================================
r15: the first metal-only ECO, STATUS.under_floor_seen from spare cells
=====================================================================

Run r15 is the ECO stage of release 1.3 in the working checkout, at 8 threads.
Its start is release 1.2's final database, rebuilt by ``make base`` from
commit 686e29b's own files (``git archive`` into ``build/base``) and checked
against the checksum of release run r14's database::

    base: build/base/build/flow/6_final.odb equals release 1.2's final database
          (sha256 a6b2d88ce1457ea8a21262b7e8fc6a08e97dcd85b9857c98b277fd300b9510f0)

The new RTL (``STATUS`` bit 3, interface document, section Registers) was
synthesized by the flow's own synthesis (``build/flow/1_synth.v``, 63,811
cells), and the patch was derived from that netlist: the new register's next
state there is ``OA21(under_decided, AOI21(STATUS decode & command_valid &
!command_write, !seen), !rst)``, and bit 3 of the read value joins the product
of terms at ``read_local[3]``'s ``AOI22`` as ``!(STATUS decode & seen)``.

The patch
=========

``flow/eco_patch.tcl`` finds the tapped nets by query: the QN nets of
``u_centroid.phase[6]`` (deciding) and ``u_centroid.under``, of
``command_valid`` and ``command_write``, the STATUS decode as the term that
gates ``under_floor`` into bit 2 of the read value, the ``B2`` input of
``read_local[3]``'s ``AOI22``, and the leaf of the reset tree nearest the new
``AO22`` with room for a load. Each patch cell takes the nearest free spare of
its kind to the nets it joins, a pitch (20 um) farther for a spare that would
leave a complete cluster short of a kind. No cell is added, removed, moved or
resized.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function
   * - ``spare_c49_nor0``
     - NOR2
     - ``under_decided = deciding & under``
   * - ``spare_regs_nor1``
     - NOR2
     - STATUS decode and ``command_valid``
   * - ``spare_regs_aoi0``
     - AOI21
     - ``under_floor_seen`` kept unless a STATUS read
   * - ``spare_regs_mux0``
     - AO22
     - next state, ``!rst & (under_decided | kept)``
   * - ``spare_regs_flop1``
     - DFFHQNx1
     - ``under_floor_seen`` (QN is its complement)
   * - ``spare_regs_oai0``, ``spare_regs_inverter0``
     - OAI21, INV
     - ``read_local[3]``'s terms with ``!(STATUS decode & under_floor_seen)``

Routing
=======

Only the patch's nets are routed, on M2 to M4, in a scratch database read from
the patched DEF (the router crashes writing pin access into a database that
was routed before). The first form held every other net as special wiring,
which the router routes around. Three forms of the routing were tried:

#. Full reroute of every tapped net (run r15a). Every mask above M4 stayed,
   and the frozen, equivalence and RTL checks passed, but the paths through
   the tapped nets lost up to 30 ps: ``command_write``'s QN net was routed
   again from scratch among the held wires, with 70 more shapes than before.
#. Branches (r15b). A tapped net keeps its wire, and its new pins are routed
   as a branch to the nearest part of that wire on M2 to M4 (the wire becomes
   the pin of a scratch net), which the splice appends to the net's wire. The
   losses fell little (``command_write`` 30 ps, deciding 26 ps, the STATUS
   decode 27 ps): the QN outputs of ``DFFHQNx1`` flops drive the branch to the
   nearest cluster, 10 to 20 um away.
#. The sign-off's DRC then failed seven corner-to-corner markers on M2 and M3
   (``M2.S.6``, ``M3.S.6``, the router's ``Corner_Spacing``), each between a
   patch via and a held via on the next track. The router checks no corner
   spacing against special wiring. Keep-outs at each marker, in up to four
   rounds, moved the markers elsewhere (8, 7, 4 and 6 markers a round), and
   corner keep-outs around every held via, or twice the spacing for the patch
   nets, left hundreds of router markers. The form that holds: every net that
   has no port keeps its wire as a regular net without guides, which the
   router leaves as it is and checks the patch against with every rule. Only
   the 283 routed nets with a port are special (the router refuses those,
   DRT-0415). That takes 11 minutes instead of 4.

``flow/eco_route.sh`` runs the rounds: route, splice the patch's wires into
the patched database by the wire decoder's opcodes, and check the patch
region there with the router's checker; a marker between a patch net and
another net gives keep-outs for the next round.

Results
=======

The ECO stage took 16.5 minutes at 8 threads: the patch 25 s, one routing
round 15.7 minutes (of which the detailed router 11 minutes), the final views
and the GDS 25 s. The round's check found no marker between a patch net and
another net, and 5 markers of one end-of-line rule on ``eco_under_decided``
alone, at one jog, which the sign-off does not judge::

    ECO patch: 7 spare cells, 11 nets to route (4 of them rerouted), 6 tapped nets to branch
    ECO check: 5 markers on a patch net alone
    ECO check: 0 markers between a patch net and another net in the patch region
    SIGNOFF PASS fcp: 31 passed; not applicable: antenna, levels, faults
    frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 17

The 17 nets are the 7 new nets, the 6 tapped nets, which keep every old shape
and gain a branch, the old ``B2`` net of ``read_local[3]``'s ``AOI22``
(``_010996_``, moved from ``AOI22/B2`` to ``OAI21/B``) and three tie nets that
lost pins to the patch (``spare_c49_tielo``, ``spare_regs_tielo``,
``spare_regs_tiehi``). The changed masks are M1 (the enclosures of V1 vias),
V1, M2, V2, M3, V3 and M4. The ``[frozen]`` check holds V4, M5, V5, M6, V6, M7,
V7, M8, V8, M9, V9 and Pad equal to release 1.2's, with the base layers, pins,
pin order, outline and clock tree. Equivalence with the new RTL's netlist and
the RTL check both passed, as did every other check, at 31 of 31.

Timing of the patch, own extraction with the kit's rules, one corner a session,
``fcp_func.sdc`` with its 5% derates and uncertainty
(``build/eco/reports/eco_timing.txt``):

.. list-table::
   :header-rows: 1

   * - spare
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``spare_c49_nor0``
     - +565.4
     - +87.3
     - +716.3
     - +34.5
   * - ``spare_regs_nor1``
     - +357.2
     - +162.2
     - +612.6
     - +76.7
   * - ``spare_regs_aoi0``
     - +357.2
     - +76.8
     - +612.6
     - +33.7
   * - ``spare_regs_mux0``
     - +333.2
     - +76.8
     - +579.2
     - +33.7
   * - ``spare_regs_flop1``
     - +660.5
     - +76.8
     - +760.1
     - +33.7
   * - ``spare_regs_oai0``, ``spare_regs_inverter0``
     - +100.1
     - +101.5
     - +466.2
     - +45.6

Every path through the patch meets setup by +20 ps and hold. Sign-off timing
after the ECO: setup +34.1 ps at SS (release 1.2: +34.0), hold +4.5 ps at FF
(+4.5).

Every other path was compared pin by pin with release 1.2's database in the
same extraction. The target of at most 5 ps of loss is missed:

.. list-table::
   :header-rows: 1

   * - paths
     - loss at SS (ps)
     - slack after (ps)
     - cause
   * - ``command_write`` to the 16 ``response_data`` bits, and the scan path after it
     - 28.1 to 33.1
     - +186.6 and more
     - its QN net (``DFFHQNx1``) branches 20 um to ``spare_regs_aoi0``
   * - from ``u_centroid.phase[6]`` and ``u_centroid.under``, and their scan paths
     - 21.2 to 28.2
     - +380.9 and more
     - their QN nets branch to ``spare_c49_nor0``
   * - from ``command_valid``, ``answer_gain``, ``waiting_map`` (scan)
     - 9.1 to 9.6
     - +214.3 and more
     - ``command_valid``'s QN net branches to ``spare_regs_nor1``
   * - from the STATUS decode's inputs (``_068753_``, ``under_floor``)
     - 6.5 to 6.6
     - +341.8 and more
     - the decode net ``_011013_`` branches to two spares
   * - 39 more (``stray_beats``, ``data_written``, ``staging`` and others)
     - 1.0 to 4.6
     - +88.7 and more
     - the same branches, further down

The own check also lists five registers that feed bit 3 of the read value
(``center_x[3]``, ``floor[19]``, ``floor[3]``, ``frames_high_shadow[3]``,
``center_y_shadow[3]``) with losses of 87 to 117 ps. They reach
``read_local[3]`` only through the read mux, whose bit 3 now runs through
``spare_regs_oai0`` and ``spare_regs_inverter0`` and the rerouted
``_010996_``, so these are paths through the patch (+487 ps and more). The
check's classifier of r15 did not catch a path through the patch when the pin
is the register's clock pin, since a clock pin's slack property is not that of
the worst path that the register launches (``center_x[3]``: 512.6 ps against
471.7 ps), and so counted them as losses. ``flow/eco_timing.tcl`` now finds the
worst path from a clock pin and compares that with the worst through the
patch. Run again on r15's databases, it moves the five registers among the
pin checks through the patch (224 of them, up from 214) and leaves 66 listed
losses at SS and 38 at FF, the worst still 33.1 ps.

The loss comes from the taps: the ECO may not resize a cell, and the nearest
spare of each kind lies 10 to 20 um from the weak flop outputs that it taps.
Taps on buffered copies of these signals, or a spare buffer at the nearest
cluster, are the next steps and were not tried. The target stays open under
``eco_timing`` in ``signoff/pending``.

Not checked
===========

- Release 1.3 has not been built from a fresh clone, and ``make handoff``
  ran on the working checkout only.
- The DRC deck ran on 92 of the die's 459 windows, as the sign-off draws them.
  The patch's region was checked whole by the router's checker only.
- The four gates in front of the new flop are not covered by scan capture
  (integration notes, section Metal-only ECO).

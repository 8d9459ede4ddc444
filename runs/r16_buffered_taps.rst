===================================================
r16: metal-only ECO with taps on buffered copies
===================================================

Development run of the metal-only ECO (commit 8be9449, a worktree with its own
build folder, the release 1.2 base of run r15 checked against r14's checksum,
4 threads). It is the third attempt at the target that no path outside the
patch loses more than 5 ps against release 1.2 (the first two are in
``runs/r15_metal_eco.rst``).

Reason
======

In run r15 the losses came from the taps, not from the routing: each tapped
register output is the QN of an x1 flop, and the branch of 10 to 20 um to the
nearest spare of the needed kind slows every path that the flop launches
(``command_write`` 33.1 ps, ``u_centroid.phase[6]`` 28.2 ps,
``u_centroid.under`` 25.6 ps, ``command_valid`` 9.1 ps). No cell may be
resized, and the spare clusters are fixed. Three of the four QN nets already
drive a repair buffer (``BUFx2``) whose output carries the same value:

.. list-table::
   :header-rows: 1

   * - tap
     - QN net, loads
     - buffered copy, loads
   * - ``u_centroid.under``
     - ``_000846_``, 3
     - ``net14631`` (``place14632``), 17
   * - ``command_valid``
     - ``_009560_``, 7
     - ``net14998`` (``place14999``), 17
   * - ``command_write``
     - ``_009545_``, 12
     - ``net14997`` (``place14998``), 14
   * - ``u_centroid.phase[6]``
     - ``_000841_``, 3
     - none (one ``INVx1`` copy, inverted)

``flow/eco_patch.tcl`` now moves a register tap to the output of a
non-inverting buffer that the QN net drives, where that buffer has room for a
load. The branch then loads a ``BUFx2`` instead of the flop. The spares, the
patch's logic and the routing form are those of r15.

Results
=======

::

    Tap phase_n has no buffered copy and stays on _000841_
    Tap under_n moves from _000846_ to the buffered copy net14631 (place14632)
    Tap valid_n moves from _009560_ to the buffered copy net14998 (place14999)
    Tap write_n moves from _009545_ to the buffered copy net14997 (place14998)
    ECO patch: 7 spare cells, 11 nets to route (4 of them rerouted), 6 tapped nets to branch
    ECO check: 5 markers on a patch net alone
    ECO check: 0 markers between a patch net and another net in the patch region
    ECO route: clean after 1 rounds

The ECO stage took 28.5 minutes at 4 threads, beside a release build at 8.
Own timing check (``flow/eco_timing.tcl`` with the clock-pin classifier of
commit 1ce68ea, own extraction, one corner a session):

- Every path through a patch cell: setup +94.8 ps at SS and +463.9 ps at FF,
  hold +34.0 ps at FF and +77.2 ps at SS.
- 236 pin checks have their worst path through the patch.
- Losses outside the patch at SS, against release 1.2 (r15 in brackets):
  ``u_centroid.phase[6]``'s paths 27.9 ps (28.2) and its scan path 21.2 ps
  (21.2); the 16 ``response_data`` bits 5.9 to 6.8 ps (29.3 to 33.1);
  ``command_write`` 6.8 ps (33.1); ``under_floor`` 6.8 ps (6.5); pin ``D`` of
  the ``OR4`` gate ``_068753_`` 6.9 ps (6.6); 36 more pins 1.0 to 4.6 ps.
  ``u_centroid.under`` and ``command_valid`` no longer lose more than 1 ps at
  the flop.
- At FF: pin ``D`` of the ``OR4`` gate ``_068424_`` 23.1 ps (20.7), whose
  worst path runs through the patch (below), ``phase[6]`` 11.8 ps and its
  scan path 9.2 ps; 30 more 1.0 to 3.6 ps.
- Worst slack through each tapped net at SS, base to ECO: ``_000841_``
  (``phase[6]``) 457.1 to 429.1 ps, ``net14997`` 219.7 to 213.0,
  ``net14998`` 525.9 to 484.8, ``net14631`` 514.2 to 502.1, ``_011013_``
  (STATUS decode) 146.1 to 121.4.

The worst loss falls from 33.1 to 27.9 ps, and the target of 5 ps stays
missed. What limits it is ``u_centroid.phase[6]``: its QN has no buffered
copy, and the nearest ``NOR2`` spare lies 12 um away in cluster ``c49``, so
the branch loads the x1 flop directly. A spare buffer beside the flop would
have to sit in a cluster, and no cluster is nearer. The responses' 5.9 to
6.8 ps come from the branch on ``command_write``'s ``BUFx2`` copy. The row
stays open under ``eco_timing`` in ``signoff/pending``.

Not checked
===========

- A partial sign-off run on this run's database (``signoff run --only
  frozen,routing,drc,equiv,lvs``, 4 cores) passed frozen (17 of 17), LVS,
  routing and DRC (92 of 459 windows). Its equivalence check did not run: the
  checkout's ``build/flow`` was a link to another build folder, and the
  command found no ``build/flow/1_synth.v`` there. The release run of the
  same commit is this ECO's full sign-off.
- The FF loss at ``_068424_``'s pin ``D`` is misjudged by the check's
  classifier: a report of the worst path through that pin at FF, in a
  session of its own, runs from ``command_address[2]`` through
  ``spare_regs_oai0`` and ``spare_regs_inverter0`` into ``read_local[3]``
  with +511.8 ps, so it is a path through the patch. The pin's slack property
  reads 507.6 ps, and the classifier, which needs the two to agree within
  0.01 ps, counts it as a loss. Comparing path with path is the fix; it is
  not in release 1.3. With it (the commit after the release), the same
  databases give 413 pin checks through the patch and 57 listed losses at SS
  and 32 at FF, ``_068424_`` no longer among them, the worst still 27.9 ps.

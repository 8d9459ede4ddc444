==================================================================
r09: the read-back address registered at the gain table (trial)
==================================================================

Run r08 left the leg from the register file's ``command_address`` to the gain
table's read-back word as the block's worst path before the Vt swaps (-0.4 ps
at SS after the ECO). The address still crossed about 100 um of the band and
the table's 64-entry multiplexer in one cycle. Run r09 tries the next step in a
scratch checkout of commit cedeaae with the clock tree stage of r08: ``fcp_gain``
registers the address beside the table, the table's word is registered one
cycle later, and the register file forms its answer one cycle later again, so
a response leaves two compute cycles later than in r07. The ten bench tests
pass on that RTL. The change is not in release 1.0, and this run went to GDS
without the sign-off command.

Slack at SS of the read-back group on the OpenROAD extraction of the ECO's
database, before the Vt swaps:

.. list-table::
   :header-rows: 1

   * - leg
     - r08
     - r09
   * - address to answer (16 endpoints)
     - +391.1
     - +425.3
   * - address to the gain table's word (12)
     - -0.4
     - +23.6
   * - address to the other read words (16)
     - +39.0
     - +38.1
   * - worst path of the block
     - -0.4 (this group)
     - +10.8 (another group)

With the address registered at the table, every leg of the group has more than
20 ps before the Vt stage, which then only adds margin. Taking the change into
the design needs the interface's note on response timing, a sign-off run and
the hand-off views renewed; it is left for the next release.

=====================================
r06: ECO on extracted parasitics
=====================================

The ECO stage reads the routed database of r05, extracts it with the kit's
rules (its worst setup slack, -28.4 ps, matched sign-off's -28.4 ps), repairs
slew, setup and hold with 5 ps margins, and legalizes only the new and resized
cells. Its first form then rerouted the touched nets incrementally, and the
router reported over two million markers in its first pass against the wires
that stayed; that run was stopped. The stage now removes every signal wire and
routes the block again on the updated global routes, which took 28 minutes at
8 threads and ended with no marker.

::

    ECO: 49 new or resized cells (8 slew buffers, 28 resized, 13 hold buffers)
    SIGNOFF FAIL fcp (not signed off): 26 passed; failed: slack; open: electrical
    fail setup/func/SS: -0.032747 ns, u_control.u_regs.command_address[1]_reg/QN to u_control.u_regs.response_data[5]_reg/D; 4 of 15572 endpoints miss
    fail slew/func/SS: 3 pins over; worst _069659_/A2 0.3291 ns (at most 0.32)

Hold now passes at every corner (+4.4 ps at FF). The new routing moved the
register-file read-back paths again, and four of them miss setup by up to
33 ps. A whole new route moves every path by some picoseconds, so repairing
before it cannot promise the last few. The slack check also failed on the
pending hold row, under which nothing failed any more.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup slack at SS (ps)
     - -28 (20 endpoints)
     - -33 (4 endpoints)
   * - hold slack (ps)
     - -14
     - +4.4
   * - pins over the slew limit
     - 7
     - 3
   * - clock-pin slew at TT (ps)
     - 49.6
     - 42.9
   * - placed cells
     - 69,002
     - 69,023

The stage after it (run r07) swaps cells of the failing paths to a faster Vt
of the same layout on the routed database, which needs no new wire.
``r06_signoff.txt`` holds the check lines.

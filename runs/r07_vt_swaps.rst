=======================================
r07: Vt swaps on the routed database
=======================================

The last misses of r06 (setup -33 ps on four register-file read-back endpoints,
three pins up to 9 ps over the slew limit) are mended without new wires. ASAP7's
LVT, RVT and SLVT cells share one layout, so a cell can take another Vt on the
routed database and only the GDS changes.

The stage has two sessions. The first extracts the routed database, runs
``repair_timing -setup -sequence vt_swap -match_cell_footprint`` with a 15 ps
margin, gives the driver of every pin over its slew limit its SLVT cell, and
writes the list of swaps. The repair only runs with the router in its
incremental mode (without it, the router's callback on a swap crashed
OpenROAD), and that mode dropped the wires of 250 touched nets, so the first
session writes no database. The second session applies the list to the routed
database with plain master swaps and fails if any net has lost its wires or a
cell has changed size.

::

    worst slack max -32.75    (before, OpenROAD extraction)
    [INFO RSZ-0051] Resized 84 instances: 0 up, 0 up match, 0 down, 84 VT
    slew: _069657_ AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_SL
    slew: _069577_ AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_SL
    Vt swaps: 86 cells, every net keeps its wires
    figures: period_ns=0.889 setup_slack_ns=0.015109 hold_slack_ns=0.004448

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - setup slack at SS (ps)
     - -33 (4 endpoints)
     - +15.1
   * - hold slack (ps)
     - +4.4
     - +4.4
   * - pins over the slew limit
     - 3
     - 0

The full ``signoff run signoff/fcp.toml --record`` on this database ends in
``SIGNOFF PASS fcp: 28 passed``, with frozen, antenna, rebuilt, levels, faults
and record not applicable (``r07_signoff.txt``). Among its figures: setup
+15.1 ps at SS and +226 ps at TT, hold +4.4 ps at FF, clock-pin slew 42.9 ps at
TT, clock skew 105 ps, power 29.3 mW, IR drop 0.85%, 69,023 placed cells at
55.9% utilization, no router or judged DRC marker, coverage 99.8% of lines and
99.3% of branches, mutants 27 of 30 and 18 of 20. DRC ran on 92 of the die's
459 windows, as the sign-off command draws them. ``r07_route.png`` shows the
routed metals.

The project's own scripts (``checks/own.sh``) on the same database all pass:
flop fanout (worst 18 loads), SLVT share (6.8%), outline and utilization
(55.9%), the floorplan and chain check, the four-state reset run, the scan
shift of all 16 chains, the latency figures against the specification, and the
negative case of each script.

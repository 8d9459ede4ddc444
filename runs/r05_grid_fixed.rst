================================================
r05: supply grid rebuilt, routed without the ECO
================================================

Run r05 is the flow after the grid fixes of r04, from the power grid on. Its
ECO stage routed the touched nets incrementally, and the router then reported
over two million markers against the wires that stayed, so that run was stopped
and the final database was written from the detailed route (``5_2_route``), as
in r04. Sign-off then ran on it with every check.

::

    SIGNOFF FAIL fcp (not signed off): 27 passed; failed: slack, electrical
    fail setup/func/SS: -0.028375 ns, u_control.u_regs.command_address[0]_reg/QN to u_control.u_regs.response_data[5]_reg/D; 20 of 15572 endpoints miss
    fail hold/func/SS: -0.013937 ns, scan_in[8] to u_interp.g_lane[1].sum_numerator[16]_reg/SI; 1 of 15556 endpoints miss
    fail hold/func/FF: -0.001612 ns, u_map.out_codes[29]_reg/QN to u_control.u_regs.staging[26]_reg/SI; 3 of 15556 endpoints miss
    fail slew/func/SS: 7 pins over; worst _069317_/A2 0.3715 ns (at most 0.32)

The short, the LVS short, the DRC rules and the crossings of r04 are gone:
routing, lvs and drc (on 92 of 459 windows, 0 markers in the judged rules) and
crossings pass. The grid check passes with the narrow M8 straps, and the drop
is 0.84%.

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - checks passed
     - 22
     - 27
   * - setup slack at SS (ps)
     - -44
     - -28
   * - hold slack (ps)
     - -15 (SS)
     - -14 (SS), -1.6 (FF)
   * - pins over the slew limit
     - 8
     - 7
   * - IR drop
     - 0.81%
     - 0.84%
   * - power
     - 29.3 mW
     - 29.3 mW
   * - placed cells
     - 69,031
     - 69,002
   * - DRC markers in judged rules
     - 9,943
     - 0

The setup misses are register-file paths after routing: the read-back mux
into ``response_data`` and the map read data into ``staging``, both from
registers in the south part of the band to the register file by the south pins.
The hold miss at SS comes from ``scan_in[8]``, whose port budget counts from the
mean clock arrival while its chain's first flop is clocked later. OpenROAD's
extraction on the routed database gave the same worst setup slack as sign-off
(-28.4 ps), which is what the ECO stage repairs on. ``r05_signoff.txt`` holds
the check lines.

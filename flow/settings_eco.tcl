# Flow settings of fcp for the ECO on the routed database

source [file join [file dirname [info script]] settings_route.tcl]

# Setup is repaired to 45 ps, so that every path group keeps 10 ps before the Vt stage. The
# full reroute after the repair changes the routed wires of every net: it moved the worst path
# (the tile select's repeater net in the map unit) by 34.6 ps in run r11, from +28.5 ps, which
# the repair at 15 ps had left alone, to -6.1 ps.
set eco_setup_margin_ps 45
# Hold is repaired to 12 ps: the full reroute after the repair took up to 13.8 ps of hold
# slack at FF in the first ECO of run r23, and 3.6 ps in run r21.
set eco_hold_margin_ps 12

# The full reroute after the repair moves slews by a few picoseconds, and one pin whose driver
# was already SLVT ended 1.8 ps over the 320 ps limit (run r08), so slews are repaired to 10%
# under the limit.
set eco_slew_margin_percent 10

# SRAM leads are trimmed with the tree stage's delay buffer and step.
set clock_delay_buffer BUFx12f_ASAP7_75t_L
set clock_delay_step_ps 20
# An SRAM over the lead window gets at most this many delay buffers, one a round.
set sram_trim_rounds 3
# The full reroute after the repair moves an SRAM's lead too: u_gain_ram2's went from 39.6 ps at
# SS, inside the 40 ps window and so not trimmed, to 40.8 ps in run r24. An SRAM is trimmed
# while it leads by more than the window less this allowance.
set sram_reroute_allowance_ps 4

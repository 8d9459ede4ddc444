# Flow settings of fcp for the ECO on the routed database

source [file join [file dirname [info script]] settings_route.tcl]

# Setup is repaired to 15 ps, so that every path group keeps 10 ps before the Vt stage.
set eco_setup_margin_ps 15
set eco_hold_margin_ps 5

# The full reroute after the repair moves slews by a few picoseconds, and one pin whose driver
# was already SLVT ended 1.8 ps over the 320 ps limit (run r08), so slews are repaired to 10%
# under the limit.
set eco_slew_margin_percent 10

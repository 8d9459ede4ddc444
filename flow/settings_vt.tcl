# Flow settings of fcp for the Vt swaps on the routed database

source [file join [file dirname [info script]] settings_eco.tcl]

set eco_vt_margin_ps 15

# The sign-off extraction read a slew 1.8 ps over the libraries' 320 ps limit on a pin that
# OpenROAD's extraction kept under it (run r08), so drivers are swapped from 300 ps on.
set eco_vt_slew_limit_ps 300

# Flow settings of fcp for the ECO on the routed database

source [file join [file dirname [info script]] settings_route.tcl]

set eco_setup_margin_ps 5
set eco_hold_margin_ps 5

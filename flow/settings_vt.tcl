# Flow settings of fcp for the Vt swaps on the routed database

source [file join [file dirname [info script]] settings_eco.tcl]

set eco_vt_margin_ps 15

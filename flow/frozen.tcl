# Frozen outline of fcp (die and core, width and height in um), for the outline check

source [file join [file dirname [info script]] settings.tcl]

set frozen_die {260.928 166.32}
set frozen_core {256.608 162.0}

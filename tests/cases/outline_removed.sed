# Frozen outline removed from a copy of the settings, caught by checks/outline.tcl
/^ *set frozen_/d

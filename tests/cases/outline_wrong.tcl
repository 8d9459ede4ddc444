# Wrong frozen outline, appended to a copy of the settings and caught by checks/outline.tcl and the floorplan check
set frozen_die {100.0 60.0}
set frozen_core {95.68 55.68}

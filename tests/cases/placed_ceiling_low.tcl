# Placed ceiling below the block's placed utilization, appended to a copy of the settings and caught by check_floorplan (FAIL utilization)
set placed_utilization_max 0.30

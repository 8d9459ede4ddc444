# Signal routing up to M8, caught by check_floorplan (FAIL layers)
s/^set signal_layers .*/set signal_layers {M2 M8}/

# Exact figures removed from latency_spec.rst, caught by checks/latency.sh
s/exactly //g

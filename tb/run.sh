#!/usr/bin/env bash
# Builds the testbench once with Verilator and runs every test, printing each run's verdict.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
jobs=${JOBS:-4}
period=${PERIOD_NS:-0.889}
tests=${TESTS:-"workload arithmetic crop centroid ring framing reset_compute reset_ring reset_both reset_release status"}
rtl_dir=${BENCH_RTL:-rtl}
rtl=$(sed -n 's/^ *"rtl\/\([^"]*\.sv\)".*/\1/p' design.json | sed "s|^|$rtl_dir/|" | tr '\n' ' ')
mkdir -p "$out"

# Mutant builds pass their own optimization, since compile time dominates their short runs.
make_flags=()
if [ -n "${BENCH_MAKEFLAGS:-}" ]; then
  make_flags=(-MAKEFLAGS "$BENCH_MAKEFLAGS")
fi

# The clock-gating cell comes from the project's behavioral model, since the kit has none for Verilator.
if ! verilator --binary --timing -Wno-fatal -j "$jobs" --quiet-stats --top-module fcp_tb -Mdir "$out/obj" \
    "${make_flags[@]}" model/fcp_model_pkg.sv tb/fcp_bench_pkg.sv tb/fcp_tb.sv \
    tb/models/fakeram7_256x256.sv tb/models/fakeram_32x46.sv $rtl checks/icg_model.v > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "BENCH FAIL: build"
  exit 1
fi

printf '%s\n' $tests | xargs -P "$jobs" -I{} sh -c "'$out/obj/Vfcp_tb' +test={} +period_ns=$period > '$out/{}.log' 2>&1 || true"

status=0
for test in $tests; do
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$test.log" | tail -n 1 || true)
  seconds=$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' "$out/$test.log")
  printf '%-15s %-12s %6s s\n' "$test" "${verdict:-no verdict}" "${seconds:-?}"
  grep -h '^FIGURE' "$out/$test.log" || true
  if [ "$verdict" != "BENCH PASS" ]; then
    status=1
  fi
done
exit $status

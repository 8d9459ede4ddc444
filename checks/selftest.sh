#!/usr/bin/env bash
# Negative cases of the sign-off scripts: each must fail on its broken input, for the expected reason
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
checks=$root/checks
database=${CHECK_DB:-$root/build/flow/6_final.odb}
settings=${CHECK_SETTINGS:-$root/flow/settings.tcl}
scratch=${CHECK_SCRATCH:-$root/build/checks}
openroad_run=("${OPENROAD:-openroad}" -no_init -no_splash -threads 2 -exit)
mkdir -p "$scratch"

# A case is caught when the script exits non-zero with a FAIL line that gives the expected reason.
missed=()
caught=0
expect_failure() {
  local case=$1 pattern=$2
  shift 2
  local log=$scratch/$case.log
  if "$@" >"$log" 2>&1; then
    missed+=("$case passed")
  elif ! grep -q -- "$pattern" "$log"; then
    missed+=("$case failed for another reason ($(tail -n 1 "$log"))")
  else
    echo "selftest: $case caught, $(grep " FAIL: " "$log" | tail -n 1)"
    caught=$((caught + 1))
  fi
}

# Fanout
expect_failure fanout_limit "FANOUT FAIL: .* drive more than 0 loads" \
  env CHECK_DB="$database" CHECK_SETTINGS="$settings" CHECK_MAX_FANOUT=0 "${openroad_run[@]}" "$checks/fanout.tcl"
expect_failure fanout_database "FANOUT FAIL: no database" \
  env CHECK_DB="$scratch/missing.odb" CHECK_SETTINGS="$settings" "${openroad_run[@]}" "$checks/fanout.tcl"

# Cell mix
# A bar below zero fails even a design without SLVT cells.
expect_failure cell_mix_bar "CELL_MIX FAIL: SLVT share" \
  env CHECK_DB="$database" CHECK_SETTINGS="$settings" CHECK_SLVT_SHARE_MAX=-0.01 "${openroad_run[@]}" "$checks/cell_mix.tcl"
expect_failure cell_mix_database "CELL_MIX FAIL: no database" \
  env CHECK_DB="$scratch/missing.odb" CHECK_SETTINGS="$settings" "${openroad_run[@]}" "$checks/cell_mix.tcl"

# Outline
# Later lines of a settings copy override the frozen outline, or the lines are removed.
{ cat "$settings"; printf 'set frozen_die {100.0 60.0}\nset frozen_core {95.68 55.68}\n'; } >"$scratch/wrong_outline.tcl"
grep -v '^ *set frozen_' "$settings" >"$scratch/no_outline.tcl"
expect_failure outline_frozen "OUTLINE FAIL: die is .* not the frozen" \
  env CHECK_DB="$database" CHECK_SETTINGS="$scratch/wrong_outline.tcl" "${openroad_run[@]}" "$checks/outline.tcl"
expect_failure outline_absent "OUTLINE FAIL: no frozen_die" \
  env CHECK_DB="$database" CHECK_SETTINGS="$scratch/no_outline.tcl" "${openroad_run[@]}" "$checks/outline.tcl"
expect_failure outline_database "OUTLINE FAIL: no database" \
  env CHECK_DB="$scratch/missing.odb" CHECK_SETTINGS="$scratch/wrong_outline.tcl" "${openroad_run[@]}" "$checks/outline.tcl"

# Clock tree
# A lead bar above any clock latency fails every SRAM, whatever the tree.
spef=${CHECK_SPEF:-$(dirname "$database")/5_4_vt.spef}
expect_failure clock_tree_lead "CLOCK_TREE FAIL: SRAM clock pins not ahead of their feeding registers by more than 1000 ps in 14 cases" \
  env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_SRAM_LEAD_MIN=1000 CHECK_REPORT="$scratch/clock_tree_lead.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"
expect_failure clock_tree_parasitics "CLOCK_TREE FAIL: slow session failed.*parasitics .* not read" \
  env CHECK_DB="$database" CHECK_SPEF="$scratch/missing.spef" CHECK_REPORT="$scratch/clock_tree_parasitics.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"

# Latency
# These cases run on a short specification and reports of their own, so they do not depend
# on whether the project's specification states its figures yet. The matching report must
# pass, or the failures below would prove nothing.
cat >"$scratch/spec.rst" <<'EOF'
Normal operation
================

At least 32 idle cycles follow the last beat, so frames arrive every 8,224 cycles
or more.

Pipeline and latency
====================

The latency must be at most 33 cycles for both. The pixel latency is exactly 24
cycles with ``ox mod 8 = 0`` and exactly 25 cycles for the earlier bins of a split
beat.
EOF
sed 's/exactly //g' "$scratch/spec.rst" >"$scratch/spec_unstated.rst"
echo '{"figures": {"bench_latency_cycles": 25.0, "bench_frame_cycles": 8224.0}}' >"$scratch/report.json"
echo '{"figures": {"bench_latency_cycles": 26.0, "bench_frame_cycles": 8224.0}}' >"$scratch/report_late.json"

if ! CHECK_SPEC="$scratch/spec.rst" "$checks/latency.sh" "$scratch/report.json" >"$scratch/latency_match.log" 2>&1; then
  missed+=("latency_match failed on matching figures ($(tail -n 1 "$scratch/latency_match.log"))")
fi
expect_failure latency_figure "LATENCY FAIL: pixel latency 26 cycles against 25" \
  env CHECK_SPEC="$scratch/spec.rst" "$checks/latency.sh" "$scratch/report_late.json"
expect_failure latency_unstated "LATENCY FAIL: .* states no exact pixel latency" \
  env CHECK_SPEC="$scratch/spec_unstated.rst" "$checks/latency.sh" "$scratch/report.json"
expect_failure latency_report "LATENCY FAIL: no report" \
  env CHECK_SPEC="$scratch/spec.rst" "$checks/latency.sh" "$scratch/missing.json"

# Verdict
if [ ${#missed[@]} -gt 0 ]; then
  for entry in "${missed[@]}"; do
    echo "selftest: $entry"
  done
  echo "SELFTEST FAIL: ${#missed[@]} broken inputs not caught, logs in $scratch"
  exit 1
fi
echo "SELFTEST PASS: $caught broken inputs caught"

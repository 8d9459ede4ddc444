#!/usr/bin/env bash
# Negative cases of the sign-off scripts: each must fail on its broken input, for the expected reason
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
checks=$root/checks
cases=$root/tests/cases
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
cat "$settings" "$cases/outline_wrong.tcl" >"$scratch/wrong_outline.tcl" || missed+=("outline_frozen input not built")
sed -f "$cases/outline_removed.sed" "$settings" >"$scratch/no_outline.tcl" || missed+=("outline_absent input not built")
expect_failure outline_frozen "OUTLINE FAIL: die is .* not the frozen" \
  env CHECK_DB="$database" CHECK_SETTINGS="$scratch/wrong_outline.tcl" "${openroad_run[@]}" "$checks/outline.tcl"
expect_failure outline_absent "OUTLINE FAIL: no frozen_die" \
  env CHECK_DB="$database" CHECK_SETTINGS="$scratch/no_outline.tcl" "${openroad_run[@]}" "$checks/outline.tcl"
expect_failure outline_database "OUTLINE FAIL: no database" \
  env CHECK_DB="$scratch/missing.odb" CHECK_SETTINGS="$scratch/wrong_outline.tcl" "${openroad_run[@]}" "$checks/outline.tcl"

# Clock tree
# A FAIL line lists every missed target, so each pattern looks for its own target and bar
# anywhere in the line. A lead bar above any clock latency fails every SRAM, and a lead maximum
# below any latency does too, whatever the tree. Spread and slew are never 0 ps.
spef=${CHECK_SPEF:-$(dirname "$database")/5_4_vt.spef}
expect_failure clock_tree_lead "CLOCK_TREE FAIL: .*SRAM clock pins not ahead of their feeding registers by more than 1000 ps in 14 cases" \
  env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_SRAM_LEAD_MIN=1000 CHECK_REPORT="$scratch/clock_tree_lead.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"
expect_failure clock_tree_lead_max "CLOCK_TREE FAIL: .*SRAM clock pins ahead of their feeding registers by more than -1000 ps at SS in 7 cases" \
  env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_SRAM_LEAD_MAX=-1000 CHECK_REPORT="$scratch/clock_tree_lead_max.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"
expect_failure clock_tree_spread "CLOCK_TREE FAIL: .*register latency spread [0-9.]* ps over 0 ps at SS" \
  env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_CLOCK_SPREAD_MAX=0 CHECK_REPORT="$scratch/clock_tree_spread.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"
expect_failure clock_tree_slew "CLOCK_TREE FAIL: .*clock-pin slew [0-9.]* ps over 0 ps at TT" \
  env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_CLOCK_PIN_SLEW_MAX=0 CHECK_REPORT="$scratch/clock_tree_slew.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"
expect_failure clock_tree_parasitics "CLOCK_TREE FAIL: slow session failed.*parasitics .* not read" \
  env CHECK_DB="$database" CHECK_SPEF="$scratch/missing.spef" CHECK_REPORT="$scratch/clock_tree_parasitics.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"
expect_failure clock_tree_stages "CLOCK_TREE FAIL: stage database .*missing.odb not found" \
  env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_STAGE_DBS="$scratch/missing.odb" CHECK_REPORT="$scratch/clock_tree_stages.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"

# Latency
# These cases run on a short specification and reports of their own, so they do not depend
# on whether the project's specification states its figures yet. The matching report must
# pass, or the failures below would prove nothing.
sed -f "$cases/latency_unstated.sed" "$cases/latency_spec.rst" >"$scratch/spec_unstated.rst" || missed+=("latency_unstated input not built")

if ! CHECK_SPEC="$cases/latency_spec.rst" "$checks/latency.sh" "$cases/latency_report.json" >"$scratch/latency_match.log" 2>&1; then
  missed+=("latency_match failed on matching figures ($(tail -n 1 "$scratch/latency_match.log"))")
fi
expect_failure latency_figure "LATENCY FAIL: pixel latency 26 cycles against 25" \
  env CHECK_SPEC="$cases/latency_spec.rst" "$checks/latency.sh" "$cases/latency_report_late.json"
expect_failure latency_unstated "LATENCY FAIL: .* states no exact pixel latency" \
  env CHECK_SPEC="$scratch/spec_unstated.rst" "$checks/latency.sh" "$cases/latency_report.json"
expect_failure latency_report "LATENCY FAIL: no report" \
  env CHECK_SPEC="$cases/latency_spec.rst" "$checks/latency.sh" "$scratch/missing.json"

# Spares
# CHECK_SPARES_USED must name the used-spares table of a database patched from spares, and
# every case reads it. A copy of the database loses the cluster nearest the core's middle. A
# reach under the grid pitch fails the database as it is. A copy of the used-spares table
# lists one spare more, which is still tied, and without a table that spare is listed alone.
env CHECK_DB="$database" SCRATCH_DB="$scratch/no_cluster.odb" "${openroad_run[@]}" "$cases/spare_cluster_removed.tcl" >"$scratch/break_spares.log" 2>&1
expect_failure spares_cluster "SPARES FAIL: [0-9]* clusters found" \
  env CHECK_DB="$scratch/no_cluster.odb" CHECK_SETTINGS="$settings" "${openroad_run[@]}" "$checks/spares.tcl"
expect_failure spares_reach "SPARES FAIL: registers farther than 10 um" \
  env CHECK_DB="$database" CHECK_SETTINGS="$settings" CHECK_SPARE_REACH=10 "${openroad_run[@]}" "$checks/spares.tcl"
expect_failure spares_database "SPARES FAIL: no database" \
  env CHECK_DB="$scratch/missing.odb" CHECK_SETTINGS="$settings" "${openroad_run[@]}" "$checks/spares.tcl"

{
  if [ -n "${CHECK_SPARES_USED:-}" ]; then
    cat "$CHECK_SPARES_USED"
  else
    printf 'spare\tcell\tfunction\n'
  fi
  cat "$cases/spare_used_tied.tsv"
} >"$scratch/spares_used_tied.tsv" || missed+=("spares_used_tied input not built")
expect_failure spares_used_tied "SPARES FAIL: spare_c17_nand1 is listed as used but its [A-Z0-9]* is still on a tie" \
  env CHECK_DB="$database" CHECK_SETTINGS="$settings" CHECK_SPARES_USED="$scratch/spares_used_tied.tsv" "${openroad_run[@]}" "$checks/spares.tcl"

# ECO timing
# A patch margin beyond any slack fails the ECO's tables as they are, and so does a missing table.
timing=${CHECK_ECO_TIMING:-$root/build/eco/timing}
expect_failure eco_timing_margin "ECO_TIMING FAIL: setup through" \
  python3 "$checks/eco_timing.py" --base "$timing/base" --eco "$timing/eco" --patch-setup-ps 10000
expect_failure eco_timing_table "ECO_TIMING FAIL: no table" \
  python3 "$checks/eco_timing.py" --base "$scratch/missing" --eco "$timing/eco"

# Verdict
if [ ${#missed[@]} -gt 0 ]; then
  for entry in "${missed[@]}"; do
    echo "selftest: $entry"
  done
  echo "SELFTEST FAIL: ${#missed[@]} broken inputs not caught, logs in $scratch"
  exit 1
fi
echo "SELFTEST PASS: $caught broken inputs caught"

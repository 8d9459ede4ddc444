#!/usr/bin/env bash
# Negative cases of the sign-off scripts: each must fail on its broken input, for the expected reason
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
checks=$root/checks
cases=$root/tests/cases
database=${CHECK_DB:-$root/build/fcp_1200/flow/6_final.odb}
synth=${CHECK_SYNTH:-$(dirname "$database")/1_synth.v}
settings=${CHECK_SETTINGS:-$root/flow/settings.tcl}
scratch=${CHECK_SCRATCH:-$root/build/fcp_1200/checks/selftest}
openroad_run=("${OPENROAD:-openroad}" -no_init -no_splash -threads 2 -exit)
mkdir -p "$scratch"

# A case is caught when the script exits non-zero with a line that gives the expected reason.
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
    echo "selftest: $case caught, $(grep -m 1 -- "$pattern" "$log")"
    caught=$((caught + 1))
  fi
}

# Fanout
expect_failure fanout_limit "FANOUT FAIL: .* drive more than 0 loads" \
  env CHECK_DB="$database" CHECK_SETTINGS="$settings" CHECK_MAX_FANOUT=0 "${openroad_run[@]}" "$checks/fanout.tcl"
expect_failure fanout_database "FANOUT FAIL: no database" \
  env CHECK_DB="$scratch/missing.odb" CHECK_SETTINGS="$settings" "${openroad_run[@]}" "$checks/fanout.tcl"

# Cell mix
# A bar below zero fails even a design without SLVT cells. A copy of the synthesized netlist
# with every RVT cell made SLVT fails at synthesis alone.
expect_failure cell_mix_bar "CELL_MIX FAIL: SLVT share .* in the final database is over -1.00%" \
  env CHECK_DB="$database" CHECK_SYNTH="$synth" CHECK_SETTINGS="$settings" CHECK_SLVT_SHARE_MAX=-0.01 "${openroad_run[@]}" "$checks/cell_mix.tcl"
sed -f "$cases/synth_rvt_to_slvt.sed" "$synth" >"$scratch/synth_slvt.v" || missed+=("cell_mix_synthesis input not built")
expect_failure cell_mix_synthesis "CELL_MIX FAIL: SLVT share [0-9.]*% at synthesis is over 28.00%" \
  env CHECK_DB="$database" CHECK_SYNTH="$scratch/synth_slvt.v" CHECK_SETTINGS="$settings" "${openroad_run[@]}" "$checks/cell_mix.tcl"
expect_failure cell_mix_netlist "CELL_MIX FAIL: no synthesized netlist" \
  env CHECK_DB="$database" CHECK_SYNTH="$scratch/missing.v" CHECK_SETTINGS="$settings" "${openroad_run[@]}" "$checks/cell_mix.tcl"
expect_failure cell_mix_database "CELL_MIX FAIL: no database" \
  env CHECK_DB="$scratch/missing.odb" CHECK_SYNTH="$synth" CHECK_SETTINGS="$settings" "${openroad_run[@]}" "$checks/cell_mix.tcl"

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

# Floorplan
# The floorplan check holds the routed database to the frozen outline and the placed ceiling.
routed=$(dirname "$database")/5_2_route.odb
cat "$settings" "$cases/placed_ceiling_low.tcl" >"$scratch/low_ceiling.tcl" || missed+=("floorplan_ceiling input not built")
expect_failure floorplan_outline "^FAIL outline: die .* um, frozen 100.000 x 60.000 um" \
  env CHECK_DB="$routed" CHECK_SETTINGS="$scratch/wrong_outline.tcl" NUM_THREADS=2 "${openroad_run[@]}" "$root/flow/check_floorplan.tcl"
expect_failure floorplan_ceiling "^FAIL utilization: [0-9.]*% placed, at most 30.0%" \
  env CHECK_DB="$routed" CHECK_SETTINGS="$scratch/low_ceiling.tcl" NUM_THREADS=2 "${openroad_run[@]}" "$root/flow/check_floorplan.tcl"

# Clock tree
# A FAIL line lists every missed target, so each pattern looks for its own target and bar
# anywhere in the line. A lead bar above any clock latency fails every SRAM, and a lead maximum
# below any latency does too, whatever the tree. Spread, slews and the farthest port register's
# offset are never 0 ps.
spef=${CHECK_SPEF:-$(dirname "$database")/5_4_vt.spef}
expect_failure clock_tree_lead "CLOCK_TREE FAIL: .*SRAM clock pins not ahead of their feeding registers by more than 1000 ps in 14 cases" \
  env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_SRAM_LEAD_MIN=1000 CHECK_REPORT="$scratch/clock_tree_lead.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"
expect_failure clock_tree_lead_max "CLOCK_TREE FAIL: .*SRAM clock pins ahead of their feeding registers by more than -1000 ps at SS in 7 cases" \
  env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_SRAM_LEAD_MAX=-1000 CHECK_REPORT="$scratch/clock_tree_lead_max.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"
expect_failure clock_tree_spread "CLOCK_TREE FAIL: .*register latency spread [0-9.]* ps over 0 ps at SS" \
  env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_CLOCK_SPREAD_MAX=0 CHECK_REPORT="$scratch/clock_tree_spread.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"
expect_failure clock_tree_listed "CLOCK_TREE FAIL: PAST LISTED register latency spread [0-9.]* ps past the listed 0 ps" \
  env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_LISTED_SPREAD=0 CHECK_REPORT="$scratch/clock_tree_listed.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"
expect_failure clock_tree_slew "CLOCK_TREE FAIL: .*clock-pin slew [0-9.]* ps over 0 ps at TT" \
  env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_CLOCK_PIN_SLEW_MAX=0 CHECK_REPORT="$scratch/clock_tree_slew.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"
expect_failure clock_tree_port "CLOCK_TREE FAIL: .*port register .* off the register mean at SS, over 0.00 ps" \
  env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_PORT_OFFSET_MAX=0 CHECK_REPORT="$scratch/clock_tree_port.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"
expect_failure clock_tree_pins "CLOCK_TREE FAIL: .*clock-tree slew [0-9.]* ps at SS at .*, [0-9]* pins over 0 ps" \
  env CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_TREE_SLEW_MAX=0 CHECK_REPORT="$scratch/clock_tree_pins.txt" "${openroad_run[@]}" "$checks/clock_tree.tcl"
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
# A copy of the database loses the cluster nearest the core's middle, and a reach under the
# grid pitch fails the database as it is.
env CHECK_DB="$database" SCRATCH_DB="$scratch/no_cluster.odb" "${openroad_run[@]}" "$cases/spare_cluster_removed.tcl" >"$scratch/break_spares.log" 2>&1
expect_failure spares_cluster "SPARES FAIL: [0-9]* clusters found" \
  env CHECK_DB="$scratch/no_cluster.odb" CHECK_SETTINGS="$settings" "${openroad_run[@]}" "$checks/spares.tcl"
expect_failure spares_reach "SPARES FAIL: registers farther than 10 um" \
  env CHECK_DB="$database" CHECK_SETTINGS="$settings" CHECK_SPARE_REACH=10 "${openroad_run[@]}" "$checks/spares.tcl"
expect_failure spares_database "SPARES FAIL: no database" \
  env CHECK_DB="$scratch/missing.odb" CHECK_SETTINGS="$settings" "${openroad_run[@]}" "$checks/spares.tcl"

# Verdict
if [ ${#missed[@]} -gt 0 ]; then
  for entry in "${missed[@]}"; do
    echo "selftest: $entry"
  done
  echo "SELFTEST FAIL: ${#missed[@]} broken inputs not caught, logs in $scratch"
  exit 1
fi
echo "SELFTEST PASS: $caught broken inputs caught"

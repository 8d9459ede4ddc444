#!/usr/bin/env bash
# The project's own sign-off scripts on the final database; a miss passes only under its key in signoff/pending
set -uo pipefail
cd "$(dirname "$0")/.."

# The final database is the metal-only ECO's; the stage databases, the scan chain table
# and the floorplan are release 1.2's base, which the ECO leaves as they were.
build=build/eco
base=build/base/build/flow
database=$build/6_final.odb
report=${1:-build/signoff/full/report.json}
logs=build/checks
mkdir -p "$logs" "$build/reports"
openroad_run=(openroad -no_init -no_splash -threads 2 -exit)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_DIR=$build NUM_THREADS=2

# key, then the command. The floorplan check reads the routed database before fill, which it
# would count as placed cells.
checks=(
  "fanout|env CHECK_DB=$database ${openroad_run[*]} checks/fanout.tcl"
  "cell_mix|env CHECK_DB=$database ${openroad_run[*]} checks/cell_mix.tcl"
  "outline|env CHECK_DB=$database CHECK_SETTINGS=flow/settings.tcl ${openroad_run[*]} checks/outline.tcl"
  "floorplan|env CHECK_DB=$base/5_2_route.odb CHECK_SETTINGS=flow/settings.tcl ${openroad_run[*]} flow/check_floorplan.tcl"
  "fourstate|./checks/fourstate.sh"
  "scan_shift|./checks/scan_shift.sh $build/6_final.v $base/reports/scan_chains.tsv"
  "spares|env CHECK_DB=$database CHECK_SPARES_USED=$build/eco_spares.tsv ${openroad_run[*]} checks/spares.tcl"
  "clock_tree|env CHECK_DB=$database CHECK_SPEF=$base/5_4_vt.spef CHECK_STAGE_DBS='$base/5_cts.odb $base/5_1_grt.odb $base/5_2_route.odb $base/5_3_eco.odb $base/5_4_vt.odb' CHECK_REPORT=$build/reports/clock_tree.txt ${openroad_run[*]} checks/clock_tree.tcl"
  "latency|./checks/latency.sh $report"
  "eco_timing|python3 checks/eco_timing.py --base $build/timing/base --eco $build/timing/eco"
  "selftest|env CHECK_DB=$database CHECK_SPEF=$base/5_4_vt.spef CHECK_SPARES_USED=$build/eco_spares.tsv CHECK_SCRATCH=$logs/selftest ./checks/selftest.sh"
  "scan_shift_selftest|./checks/scan_shift.sh --selftest $build/6_final.v $base/reports/scan_chains.tsv"
)

pending_keys=$(grep -v '^\s*#' signoff/pending 2>/dev/null | awk '$1 !~ /:/ {print $1}')
open=0
unlisted=0
for entry in "${checks[@]}"; do
  key=${entry%%|*}
  command=${entry#*|}
  if bash -c "$command" >"$logs/$key.log" 2>&1; then
    echo "PASS  $key"
    if grep -qx "$key" <<<"$pending_keys"; then
      echo "      $key passes but is listed in signoff/pending; remove the row"
      unlisted=$((unlisted + 1))
    fi
  elif grep -qx "$key" <<<"$pending_keys"; then
    echo "OPEN  $key (pending): $(tail -n 1 "$logs/$key.log")"
    open=$((open + 1))
  else
    echo "FAIL  $key: $(tail -n 1 "$logs/$key.log")"
    unlisted=$((unlisted + 1))
  fi
done

if [ "$unlisted" -gt 0 ]; then
  echo "OWN CHECKS FAIL: $unlisted not as listed in signoff/pending"
  exit 1
fi
echo "OWN CHECKS PASS ($open pending)"

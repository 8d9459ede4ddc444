#!/usr/bin/env bash
# The project's own sign-off scripts on the grade's final database; a miss passes only under its key in signoff/pending, and never past a listed figure
set -uo pipefail
cd "$(dirname "$0")/.."

grade=${GRADE:-fcp_1200}
build=${CHECK_BUILD:-build/$grade/flow}
handoff=${CHECK_HANDOFF:-build/$grade/handoff}
out=${CHECK_OUT:-build/$grade/checks}
report=${1:-build/signoff/$grade/report.json}
database=$build/6_final.odb
mkdir -p "$out"
openroad_run=(openroad -no_init -no_splash -threads 2 -exit)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_DIR=$build NUM_THREADS=2

# key, then the command. The floorplan check reads the routed database before fill, which it
# would count as placed cells.
checks=(
  "fanout|env CHECK_DB=$database ${openroad_run[*]} checks/fanout.tcl"
  "cell_mix|env CHECK_DB=$database CHECK_SYNTH=$build/1_synth.v ${openroad_run[*]} checks/cell_mix.tcl"
  "outline|env CHECK_DB=$database CHECK_SETTINGS=flow/settings.tcl ${openroad_run[*]} checks/outline.tcl"
  "floorplan|env CHECK_DB=$build/5_2_route.odb CHECK_SETTINGS=flow/settings.tcl ${openroad_run[*]} flow/check_floorplan.tcl"
  "views|./checks/views.py --handoff $handoff --release-lef views/fcp.lef"
  "fourstate|env FOURSTATE_DIR=$out/fourstate ./checks/fourstate.sh"
  "scan_shift|env SCAN_SHIFT_DIR=$out/scan_shift ./checks/scan_shift.sh $build/6_final.v $build/reports/scan_chains.tsv"
  "spares|env CHECK_DB=$database ${openroad_run[*]} checks/spares.tcl"
  "clock_tree|env CHECK_DB=$database CHECK_SPEF=$build/5_4_vt.spef CHECK_STAGE_DBS='$build/5_cts.odb $build/5_1_grt.odb $build/5_2_route.odb $build/5_3_eco.odb $build/5_4_vt.odb' CHECK_REPORT=$out/clock_tree.txt ${openroad_run[*]} checks/clock_tree.tcl"
  "latency|./checks/latency.sh $report"
  "selftest|env CHECK_DB=$database CHECK_SPEF=$build/5_4_vt.spef CHECK_SYNTH=$build/1_synth.v CHECK_SCRATCH=$out/selftest ./checks/selftest.sh"
  "scan_shift_selftest|env SCAN_SHIFT_DIR=$out/scan_shift ./checks/scan_shift.sh --selftest $build/6_final.v $build/reports/scan_chains.tsv"
)

pending_keys=$(grep -v '^\s*#' signoff/pending 2>/dev/null | awk '$1 !~ /:/ {print $1}')
open=0
unlisted=0
for key in $pending_keys; do
  if ! printf '%s\n' "${checks[@]%%|*}" | grep -qx "$key"; then
    echo "FAIL  signoff/pending lists $key, which no own check carries; remove the row"
    unlisted=$((unlisted + 1))
  fi
done
for entry in "${checks[@]}"; do
  key=${entry%%|*}
  command=${entry#*|}
  if bash -c "$command" >"$out/$key.log" 2>&1; then
    echo "PASS  $key"
    if grep -qx "$key" <<<"$pending_keys"; then
      echo "      $key passes but is listed in signoff/pending; remove the row"
      unlisted=$((unlisted + 1))
    fi
  elif grep -qx "$key" <<<"$pending_keys" && ! tail -n 1 "$out/$key.log" | grep -q "PAST LISTED"; then
    echo "OPEN  $key (pending): $(tail -n 1 "$out/$key.log")"
    open=$((open + 1))
  else
    echo "FAIL  $key: $(tail -n 1 "$out/$key.log")"
    unlisted=$((unlisted + 1))
  fi
done

if [ "$unlisted" -gt 0 ]; then
  echo "OWN CHECKS FAIL: $unlisted not as listed in signoff/pending"
  exit 1
fi
echo "OWN CHECKS PASS ($open pending)"

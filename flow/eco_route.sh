#!/usr/bin/env bash
# Metal-only ECO: routing rounds of the patch's nets, each checked in the patched database
set -uo pipefail

out=$ECO_DIR
rounds=${ECO_ROUTE_ROUNDS:-4}
openroad_run=(openroad -no_init -no_splash -threads "$NUM_THREADS" -exit)
rm -f "$out/eco_keepouts.txt"

# A round routes the patch with the keep-outs of the rounds before it and ends when the
# check finds no marker on a patch net.
for round in $(seq 1 "$rounds"); do
  echo "ECO round $round"
  "${openroad_run[@]}" "$(dirname "$0")/eco_route.tcl" > "$out/eco_route_$round.log" 2>&1 || { tail -n 20 "$out/eco_route_$round.log"; exit 1; }
  grep -h "^ECO route\|Number of violations" "$out/eco_route_$round.log" | tail -n 3
  "${openroad_run[@]}" "$(dirname "$0")/eco_splice.tcl" > "$out/eco_splice_$round.log" 2>&1 || { tail -n 20 "$out/eco_splice_$round.log"; exit 1; }
  grep -h "^ECO splice\|^ECO check" "$out/eco_splice_$round.log"
  if grep -q "^ECO check: 0 markers between" "$out/eco_splice_$round.log"; then
    echo "ECO route: clean after $round rounds"
    exit 0
  fi
done
echo "ECO route: markers remain after $rounds rounds"
exit 1

#!/usr/bin/env bash
# Scan shift simulation (Icarus) through every chain of a gate-level netlist.
# Usage: checks/scan_shift.sh [--selftest] [netlist] [chain list]
set -euo pipefail

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -ms "${1:-$root/build/fcp_1200/flow/6_final.v}")
chains=$(realpath -ms "${2:-$root/build/fcp_1200/flow/reports/scan_chains.tsv}")
out=$(realpath -ms "${SCAN_SHIFT_DIR:-$root/build/fcp_1200/checks/scan_shift}")
cd "$root"
mkdir -p "$out"
started=$(date +%s)

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$chains" ] || fail "no chain list at $chains"

# Chain lengths and clocks
# The list holds one line per flop (chain, clock, position, instance) under a header, and
# positions must run from 0 without a gap.
plusargs=$(awk -F '\t' '
  NR == 1 { next }
  {
    if ($3 != count[$1] + 0) { print "gap at chain " $1 " position " $3 > "/dev/stderr"; exit 1 }
    count[$1]++
    if ($1 in clock && clock[$1] != $2) { print "chain " $1 " lists two clocks" > "/dev/stderr"; exit 1 }
    clock[$1] = $2
  }
  END {
    for (c = 0; c < 16; c++) {
      if (!(c in count)) { print "chain " c " is missing" > "/dev/stderr"; exit 1 }
      printf "+length%d=%d +ring%d=%d ", c, count[c], c, clock[c] == "ring_clk"
    }
  }' "$chains") || fail "chain list $chains is malformed"

# Cell models
# Yosys builds every combinational cell and plain flop from the slow-corner Liberty. The scan
# flop and the clock gate are hand-written, and each drive and Vt used is a renamed copy.
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's Liberty cannot be found"
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    found=$(ls $lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2> /dev/null) || fail "no $group $vt Liberty in $lib"
    libs="$libs $found"
  done
done
yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func $libs
  delete SDFH* ICG*
  write_verilog -noattr $out/cells.v
" > /dev/null 2>&1 || fail "Yosys could not build the cell models, log in $out/cells.log"

masters=$(grep -oE '^ *[A-Za-z][A-Za-z0-9_]* ' "$netlist" | sort -u)
: > "$out/hand_cells.v"
for master in $masters; do
  case $master in
    SDFHx*_ASAP7_75t_*) base=SDFHx1_ASAP7_75t_L; model=checks/scan_shift_cells.v ;;
    ICGx*_ASAP7_75t_*) base=ICGx1_ASAP7_75t_L; model=checks/icg_model.v ;;
    *) continue ;;
  esac
  awk -v base="$base" '$1 == "module" && $2 == base { copy = 1 } copy { print } copy && /^endmodule/ { copy = 0 }' "$model" \
    | sed "s/\b$base\b/$master/" >> "$out/hand_cells.v"
done

# Taps, fill and decaps have no ports in the netlist and no function in Liberty.
grep -oE '^ *[A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(\);' "$netlist" | awk '{ print $1 }' | sort -u \
  | while read -r master; do
      if ! grep -q "^module $master\b" "$out/cells.v" "$out/hand_cells.v"; then
        echo "module $master; endmodule"
      fi
    done > "$out/empty_cells.v"

# Broken copy
# The self-test points the SI of the middle flop of chain 7 at the net that feeds the flop
# before it, so that flop drops out and the chain comes out one bit short and inverted.
dut=$netlist
if [ $selftest = 1 ]; then
  read -r skipped broken < <(awk -F '\t' '$1 == "7" { name[$3] = $4; n++ } END { print name[int(n / 2) - 1], name[int(n / 2)] }' "$chains")
  dut=$out/broken.v
  SKIPPED="$skipped" BROKEN="$broken" awk -f "$root/tests/cases/scan_chain_flop_skipped.awk" "$netlist" "$netlist" > "$dut" || fail "could not break chain 7 in a copy of the netlist"
  echo "Self-test: SI of $broken now takes the input of $skipped"
fi

# Simulation
run=run
if [ $selftest = 1 ]; then
  run=run_selftest
fi
iverilog -g2012 -o "$out/$run.vvp" -s scan_shift_tb \
  checks/scan_shift_tb.v "$dut" "$out/cells.v" "$out/hand_cells.v" "$out/empty_cells.v" \
  tb/models/fakeram7_256x256.sv tb/models/fakeram_32x46.sv > "$out/iverilog.log" 2>&1 \
  || { tail -n 20 "$out/iverilog.log"; fail "Icarus could not build the simulation, log in $out/iverilog.log"; }
log=$out/$run.log
# shellcheck disable=SC2086
vvp -n "$out/$run.vvp" $plusargs > "$log" 2>&1 || true
runtime="Runtime $(( $(date +%s) - started )) s"

if [ $selftest = 1 ]; then
  grep -E '^chain +7 ' "$log" || tail -n 20 "$log"
  echo "$runtime"
  if grep -q '^SCAN SHIFT FAIL' "$log" && grep -qE '^chain +7 .*(wrong, first|length differs)' "$log" \
      && [ "$(grep -cE '^chain .* 0 wrong$' "$log")" = 15 ]; then
    echo "SCAN SHIFT SELFTEST PASS: the broken chain 7 is caught and the other 15 pass"
    exit 0
  fi
  echo "SCAN SHIFT SELFTEST FAIL: the broken chain 7 was not caught, log in $log"
  exit 1
fi

grep -E '^chain|^SCAN SHIFT' "$log" || tail -n 20 "$log"
echo "$runtime"
grep -q '^SCAN SHIFT PASS' "$log"

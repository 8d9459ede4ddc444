#!/usr/bin/env bash
# Four-state (Icarus) run from an all-X start: fails if any control output is unknown after reset.
# With --selftest it runs once without reset and fails unless that run is caught.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOURSTATE_DIR:-build/fourstate}
design=designs/fcp_1200.json
mkdir -p "$out"
rtl=$(sed -n 's/^ *"\(rtl\/[^"]*\.sv\)".*/\1/p' "$design" | tr '\n' ' ')
if [ -z "$rtl" ]; then
  echo "FOURSTATE FAIL: no RTL files found in $design"
  exit 1
fi

lib=$FLOW_HOME/platforms/asap7/lib/NLDM

# RTL to plain Verilog, with the kit cells and macros as black boxes
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  read_liberty -lib $lib/fakeram7_256x256.lib $lib/fakeram_32x46.lib
  read_slang $rtl --top fcp
  hierarchy -top fcp
  proc
  flatten
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/fcp_rtl.v
"

iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
  checks/fourstate_tb.v "$out/fcp_rtl.v" checks/icg_model.v tb/models/fakeram7_256x256.sv tb/models/fakeram_32x46.sv

run() {
  vvp -n "$out/fourstate.vvp" "$@" | tee "$out/run$*.log" | tail -n 8
}

if [ "${1:-}" = "--selftest" ]; then
  run +skip_reset >/dev/null || true
  if grep -q "FOURSTATE FAIL" "$out/run+skip_reset.log"; then
    echo "FOURSTATE SELFTEST PASS: a run without reset is caught"
    exit 0
  fi
  echo "FOURSTATE SELFTEST FAIL: a run without reset was not caught"
  exit 1
fi

run
grep -q "^FOURSTATE PASS" "$out/run.log"

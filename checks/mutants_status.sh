#!/usr/bin/env bash
# Mutants of STATUS.under_floor_seen against the bench: fails unless every mutant is caught.
# With --selftest it runs the inert case list and fails unless that edit is reported as surviving.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=${MUTANT_CASES:-tests/cases/mutants_status.txt}
scratch=${MUTANT_OUT:-build/mutants_status}
tests=${MUTANT_TESTS:-status}
jobs=${JOBS:-4}

# Selftest
if [ "${1:-}" = "--selftest" ]; then
  log=$scratch/selftest.log
  mkdir -p "$scratch"
  MUTANT_CASES=tests/cases/mutants_status_inert.txt MUTANT_OUT=$scratch/selftest MUTANT_BASELINE=0 "$0" >"$log" 2>&1
  result=$?
  if [ $result -ne 0 ] && grep -q "^MUTANTS_STATUS FAIL: 1 of 1 mutants survived: comment_only$" "$log"; then
    echo "MUTANTS_STATUS SELFTEST PASS: the comment-only edit is reported as surviving"
    exit 0
  fi
  tail -n 5 "$log"
  echo "MUTANTS_STATUS SELFTEST FAIL: the comment-only edit was not reported as surviving (log $log)"
  exit 1
fi

# Case list
if [ ! -s "$cases" ]; then
  echo "MUTANTS_STATUS FAIL: no case list $cases"
  exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"
names=()
while read -r name file script || [ -n "$name" ]; do
  if [ -z "$name" ] || [ "${name:0:1}" = "#" ]; then
    continue
  fi
  if [ -z "$script" ] || [ ! -f "rtl/$file" ]; then
    echo "MUTANTS_STATUS FAIL: case $name names no sed script or no file rtl/$file"
    exit 1
  fi
  mkdir -p "$scratch/$name"
  cp -r rtl "$scratch/$name/rtl"
  if ! sed "$script" "rtl/$file" >"$scratch/$name/rtl/$file" || cmp -s "rtl/$file" "$scratch/$name/rtl/$file"; then
    echo "MUTANTS_STATUS FAIL: case $name does not change rtl/$file"
    exit 1
  fi
  names+=("$name")
done <"$cases"
if [ ${#names[@]} -eq 0 ]; then
  echo "MUTANTS_STATUS FAIL: no mutant in $cases"
  exit 1
fi

# The bench must pass on the unchanged RTL, or a failing run would prove nothing.
if [ "${MUTANT_BASELINE:-1}" = 1 ]; then
  mkdir -p "$scratch/baseline"
  cp -r rtl "$scratch/baseline/rtl"
  runs=(baseline "${names[@]}")
else
  runs=("${names[@]}")
fi

# One build and run per mutant, each on one thread. -O0 halves the build, which dominates these short runs.
# The bench runs at the grade's compute clock period.
period=$(jq -er '.clocks[] | select(.port == "clk") | .period_ns' designs/fcp_1200.json) || {
  echo "MUTANTS_STATUS FAIL: no clk period in designs/fcp_1200.json"
  exit 1
}
run_one() {
  local name=$1
  BENCH_RTL="$scratch/$name/rtl" BENCH_OUT="$scratch/$name/bench" JOBS=1 TESTS="$tests" PERIOD_NS="$period" \
    BENCH_MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" timeout 600 tb/run.sh >"$scratch/$name.log" 2>&1
  echo $? >"$scratch/$name.status"
}

for name in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$name" &
done
wait

# Verdict
# A run that hangs until the time-out counts as caught. A build that fails is an error, never a catch.
if [ "${MUTANT_BASELINE:-1}" = 1 ] && [ "$(cat "$scratch/baseline.status" 2>/dev/null)" != 0 ]; then
  tail -n 12 "$scratch/baseline.log"
  echo "MUTANTS_STATUS FAIL: the bench fails on the unchanged RTL (log $scratch/baseline.log)"
  exit 1
fi
survivors=()
errors=()
for name in "${names[@]}"; do
  result=$(cat "$scratch/$name.status" 2>/dev/null || echo missing)
  if grep -q "^BENCH FAIL: build" "$scratch/$name.log"; then
    errors+=("$name")
    echo "mutants_status: $name did not build"
  elif [ "$result" = 0 ]; then
    survivors+=("$name")
    echo "mutants_status: $name survived"
  elif [ "$result" = 124 ]; then
    echo "mutants_status: $name caught, time-out"
  elif grep -qE "BENCH FAIL|no verdict" "$scratch/$name.log"; then
    echo "mutants_status: $name caught, $(grep -hE "BENCH FAIL|no verdict" "$scratch/$name.log" | head -n 1 | tr -s ' ')"
  else
    errors+=("$name")
    echo "mutants_status: $name ended with status $result and no verdict"
  fi
done
if [ ${#errors[@]} -gt 0 ]; then
  echo "MUTANTS_STATUS FAIL: ${#errors[@]} of ${#names[@]} mutants not judged: ${errors[*]}"
  exit 1
fi
if [ ${#survivors[@]} -gt 0 ]; then
  echo "MUTANTS_STATUS FAIL: ${#survivors[@]} of ${#names[@]} mutants survived: ${survivors[*]}"
  exit 1
fi
echo "MUTANTS_STATUS PASS: ${#names[@]} of ${#names[@]} mutants caught"

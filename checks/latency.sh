#!/usr/bin/env bash
# Bench latency and frame period of a sign-off run against the specification's exact figures
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
report=${1:-$root/build/signoff/fcp_1200/report.json}
spec=${CHECK_SPEC:-$root/doc/spec.rst}

fail() {
  echo "LATENCY FAIL: $*"
  exit 1
}

# Bench figures
[ -f "$report" ] || fail "no report at $report"
figure() {
  jq -er --arg name "$1" '.figures[$name] | if type == "number" and . == floor then floor else error("not a whole number") end' \
    "$report" 2>/dev/null
}
bench_latency=$(figure bench_latency_cycles) || fail "no whole bench_latency_cycles in $report"
bench_frame=$(figure bench_frame_cycles) || fail "no whole bench_frame_cycles in $report"

# Specification text
# The text is cut into sentences so that a figure can be found across line breaks.
[ -f "$spec" ] || fail "no specification at $spec"
sentences() {
  tr '\n' ' ' | sed 's/\.  */.\n/g'
}

# Pixel latency
# Only a sentence on the latency that says "exactly" counts, since the same section also
# gives the limit and the estimates. The bench reports the longer latency
# (the bins that wait for a second input beat), so it must equal the largest figure stated.
section=$(awk '
  /^[=~^-]+$/ && previous != "" && length($0) >= length(previous) {
    if (inside) exit
    inside = tolower(previous) ~ /latency/
    previous = ""
    next
  }
  {
    if (inside && previous != "") print previous
    previous = $0
  }
' "$spec")
[ -n "$section" ] || fail "no section on the latency in $spec"
stated=$(sentences <<<"$section" | grep -i latency | grep -i exactly |
  grep -o -i 'exactly [0-9][0-9]*\( and [0-9][0-9]*\)\?' | grep -o '[0-9][0-9]*' | sort -n -u)
[ -n "$stated" ] || fail "the specification's section on the latency states no exact pixel latency (\"exactly N cycles\")"
spec_latency=$(tail -n 1 <<<"$stated")

# Frame period
# The workload sends its frames at the shortest gap, so it must show the stated period exactly.
spec_frame=$(sentences <"$spec" | grep -i frame | grep -o 'every [0-9][0-9,]* cycles' | tr -d , | grep -o '[0-9][0-9]*' | sort -n -u)
[ -n "$spec_frame" ] || fail "the specification states no frame period (\"frames arrive every N cycles\")"
[ "$(wc -l <<<"$spec_frame")" -eq 1 ] || fail "the specification states several frame periods: $(echo $spec_frame)"

# Verdict
echo "latency: bench $bench_latency cycles (the longer), specification exactly $(echo $stated | sed 's/ / and /g') cycles"
echo "latency: bench frame period $bench_frame cycles, specification $spec_frame cycles"
failures=""
[ "$bench_latency" -eq "$spec_latency" ] || failures="pixel latency $bench_latency cycles against $spec_latency specified"
if [ "$bench_frame" -ne "$spec_frame" ]; then
  failures="${failures:+$failures and }frame period $bench_frame cycles against $spec_frame specified"
fi
[ -z "$failures" ] || fail "$failures"
echo "LATENCY PASS"

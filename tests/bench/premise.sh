#!/bin/bash
# The workload's window checks its own premise. On a stream that passes every other check of the
# bench (the last refilled row one word short, in a frame whose last active line is the window's
# last), both premise checks must fail with their own messages and nothing else may fail.
# Usage: tests/bench/premise.sh BENCH_BINARY [PERIOD_NS]
set -u
bench=${1:?usage: premise.sh BENCH_BINARY [PERIOD_NS]}
period=${2:-8.2815}
fault=${PREMISE_FAULT:-short_row}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ ! -x "$bench" ]; then
  echo "FAIL no bench binary at $bench"
  exit 1
fi
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# the clean stream passes
"$bench" +verilator+seed+1 +test=workload +period_ns="$period" > "$log" 2>&1
if ! grep -qx "BENCH PASS" "$log" || grep -q -e "^ERROR" -e "^BENCH FAIL" "$log"; then
  echo "FAIL the workload does not pass on the nominal stream"
  grep '^ERROR' "$log" | head -5
  exit 1
fi

# the short stream fails on the premise alone
"$bench" +verilator+seed+1 +test=workload +workload_fault="$fault" +period_ns="$period" > "$log" 2>&1
status=0
expected=(
  'workload: 641 knot words accepted in the window, expected 642 for 2 refilled rows'
  'workload: refilled row 6 not complete at the prefetch of line 32'
)
for message in "${expected[@]}"; do
  if ! grep -qF "$message" "$log"; then
    echo "FAIL missing message: $message"
    status=1
  fi
done
others=$(grep '^ERROR' "$log" | grep -vF -e "${expected[0]}" -e "${expected[1]}")
if [ -n "$others" ]; then
  echo "FAIL other checks failed on the short stream:"
  echo "$others" | head -5
  status=1
fi
if ! grep -qx 'BENCH FAIL' "$log"; then
  echo "FAIL the short stream does not fail the bench"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "PASS both premise checks fail on the short stream with their own messages, and nothing else fails"
fi
exit $status

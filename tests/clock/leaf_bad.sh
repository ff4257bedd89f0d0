#!/bin/bash
# The clock leaf check of flow/finish.tcl on a good routed layout and on damaged copies in memory: the good one
# must pass, each bad one must fail with its own message.
# Arguments (optional): a routed database and its nominal SPEF (default $BUILD/final.odb and $BUILD/final.spef).
# Needs the flow's environment (make's exports of flow/config.mk).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build/demura}
odb=$(realpath "${1:-$build/final.odb}")
spef=$(realpath "${2:-$build/final.spef}")
for file in "$odb" "$spef"; do
  if [ ! -s "$file" ]; then
    echo "FAIL missing input $file"
    exit 1
  fi
done
if [ -z "${STDCELL_SLOW_LIB:-}" ]; then
  echo "FAIL the flow's environment is not set (run through make or export flow/config.mk)"
  exit 1
fi
work=$(mktemp -d "${TMPDIR:-/tmp}/clock_leaves.XXXXXX")
failures=0
passed=0

check() {
  LEAF_CASE=$1 LEAF_ODB=$odb LEAF_SPEF=$2 BUILD=$work/$1 openroad -exit -no_init -threads 4 tests/clock/leaf_check.tcl
}

expect_failure() {
  local name=$1 text=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL $name: a bad input passed"
    failures=$((failures + 1))
  elif ! grep -q -F -- "$text" "$work/$name.log"; then
    echo "FAIL $name: exit $status without '$text' (see $work/$name.log)"
    failures=$((failures + 1))
  else
    echo "PASS $name: exit $status, '$text'"
    passed=$((passed + 1))
  fi
}

# The good input must pass and report every leaf
if ! check good "$spef" > "$work/good.log" 2>&1 || ! grep -q "all under their slew mark" "$work/good.log"; then
  echo "FAIL the good input (see $work/good.log)"
  exit 1
fi
echo "good input: $(grep -o 'clock leaves: [0-9]*' "$work/good.log")"

expect_failure over "clock leaves over their slew mark" check over "$spef"
expect_failure empty "no clock leaf driver found" check empty "$spef"
expect_failure missing_spef "couldn't open" check good "$work/none.spef"

echo "clock leaf check on bad inputs: $passed passed, $failures failed"
if [ $failures -eq 0 ]; then
  rm -rf "$work"
else
  echo "logs in $work"
fi
[ $failures -eq 0 ]

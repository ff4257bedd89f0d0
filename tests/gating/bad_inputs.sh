#!/bin/bash
# scripts/gating_candidates.py and scripts/gating_loads.py on damaged inputs: each case must fail with its own message.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=$(mktemp -d "${TMPDIR:-/tmp}/gating.XXXXXX")
case_dir=tests/cases/gating

# A copy of the test case; damage NAME FILE COMMAND replaces one file by a filtered copy
make_case() {
  mkdir -p "$work/$1"
  cp -r "$case_dir/." "$work/$1/"
}
damage() {
  local name=$1 file=$2
  shift 2
  "$@" < "$case_dir/$file" > "$work/$name/$file"
}
candidates() {
  python3 scripts/gating_candidates.py "$work/$1" --loads "$work/$1/loads.json"
}

# name, expected text, command
passed=0
failures=0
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

# The good input must run and give its rows
make_case good
if ! candidates good > "$work/good.log" 2>&1 \
  || ! grep -q -F '``gen_bank[*].u_bank.hold_addr``' "$work/good.log" \
  || ! grep -q -F '``u_interp.u_timing.row_select``' "$work/good.log" \
  || ! grep -q -F '``gen_bank[*].u_bank.rd_data``' "$work/good.log" \
  || ! grep -q -F 'Spare flip-flops on clk: 1,' "$work/good.log"; then
  echo "FAIL the good input (see $work/good.log)"
  exit 1
fi
echo "good input: $(grep -c '^``' "$work/good.log") table rows"

make_case missing_instances
rm "$work/missing_instances/power/instances.tsv"
expect_failure missing_instances "missing $work/missing_instances/power/instances.tsv" candidates missing_instances

make_case unparsed_activity
damage unparsed_activity activity/activity.tcl sed '3s/} *$/ 0.5}/'
expect_failure unparsed_activity "activity.tcl:3: unparsed line" candidates unparsed_activity

make_case no_activity
damage no_activity activity/activity.tcl grep -v -F 'rd_data\[1\]\$_DFF_PN0_.CLK'
expect_failure no_activity 'no activity for gen_bank[0].u_bank.rd_data[1]$_DFF_PN0_.CLK' candidates no_activity

make_case untraced
damage untraced power/instances.tsv sed 's/hold_addr\[1\]/hold_spare[1]/'
damage untraced activity/activity.tcl sed 's/hold_addr\\\[1\\\]/hold_spare\\[1\\]/'
expect_failure untraced "flip-flops on the free-running clk not traced to an RTL register" candidates untraced

make_case no_condition
damage no_condition loads.json python3 -c '
import json, sys
loads = json.load(sys.stdin)
for register in loads["registers"]:
    if register["variable"] == "hold_addr":
        register["condition"] = None
json.dump(loads, sys.stdout)'
expect_failure no_condition "no load condition for gen_bank[0].u_bank.hold_addr" candidates no_condition

make_case gated_clock_pin
damage gated_clock_pin activity/activity.tcl sed '/row_select\\\[0\\\].*\.CLK)/s/{[0-9.e+]* /{1.2e+08 /'
expect_failure gated_clock_pin "but its clock pin toggles at" candidates gated_clock_pin

# the harness, on a missing bench and on an always_ff that its reader does not take
expect_failure missing_bench "missing $work/none.sv" \
  python3 scripts/gating_loads.py --bench "$work/none.sv" --build "$work/loads_missing" --out "$work/none.json"

mkdir -p "$work/source"
cp -r rtl design.json "$work/source/"
sed -i 's/^      rd_data <= {high_rdata, low_rdata};/      for (int i = 0; i < 1; i++) rd_data <= {high_rdata, low_rdata};/' \
  "$work/source/rtl/dm_bank.sv"
expect_failure unread_block "gen_bank[0].u_bank.rd_data: always_ff at dm_bank.sv:87 not read (line 91: 'for' statement)" \
  python3 scripts/gating_loads.py --bench tb/demura_tb.sv --root "$work/source" --design "$work/source/design.json" \
  --build "$work/loads_unread" --out "$work/unread.json"

echo "gating scripts on bad inputs: $passed passed, $failures failed"
if [ $failures -eq 0 ]; then
  rm -rf "$work"
else
  echo "logs in $work"
fi
[ $failures -eq 0 ]

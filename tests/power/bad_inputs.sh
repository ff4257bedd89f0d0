#!/bin/bash
# scripts/macro_power.py on damaged inputs: each case must fail with its own message.
# Arguments (optional): a sign-off output folder to damage in place of tests/cases/macro_power, and its
# configuration (default signoff/demura.toml).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source=${1:-}
config=${2:-signoff/demura.toml}
key=macro_power_$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["name"])' "$config" 2> /dev/null \
  || basename "$config" .toml)
work=$(mktemp -d "${TMPDIR:-/tmp}/macro_power.XXXXXX")
files="report.json power/instances.tsv power/macro0.lib power/macro1.lib activity/activity.tcl activity/run.log"

# Good input: the given folder, or the test case with the kit's SRAM Liberty
good=$work/good
mkdir -p "$good/power" "$good/activity"
if [ -n "$source" ]; then
  for file in $files; do
    if [ ! -s "$source/$file" ]; then
      echo "FAIL missing input $source/$file"
      exit 1
    fi
    ln -s "$(realpath "$source/$file")" "$good/$file"
  done
else
  sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  if [ ! -d "$sram" ]; then
    echo "FAIL no SRAM Liberty in '$sram' (PDK_ROOT)"
    exit 1
  fi
  cp -r tests/cases/macro_power/. "$good/"
  mv "$good/activity/run_output.txt" "$good/activity/run.log"
  cp "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib" "$good/power/macro0.lib"
  cp "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib" "$good/power/macro1.lib"
fi
: > "$work/pending_empty"
echo "$key corrected SRAM power over the goal" > "$work/pending_listed"

check() {
  python3 scripts/macro_power.py "$@"
}

# A copy of the good input with links to its files; damage FILE replaces one file by a filtered copy
make_case() {
  mkdir -p "$work/$1/power" "$work/$1/activity"
  for file in $files; do
    ln -s "$(realpath "$good/$file")" "$work/$1/$file"
  done
}
damage() {
  local name=$1 file=$2
  shift 2
  rm "$work/$name/$file"
  "$@" < "$good/$file" > "$work/$name/$file"
}

# name, exit code, expected text, command
failures=0
expect_failure() {
  local name=$1 code=$2 text=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL $name: the check passed a bad input"
    failures=$((failures + 1))
  elif [ $status -ne "$code" ] || ! grep -q -F -- "$text" "$work/$name.log"; then
    echo "FAIL $name: exit $status without '$text' (see $work/$name.log)"
    failures=$((failures + 1))
  else
    echo "PASS $name: exit $status, '$text'"
  fi
}

# The good input must run, and exactly one of an empty and a listing pending file may pass
check "$good" --config "$config" --pending "$work/pending_empty" > "$work/good_empty.log" 2>&1
empty=$?
check "$good" --config "$config" --pending "$work/pending_listed" > "$work/good_listed.log" 2>&1
listed=$?
if [ $((empty + listed)) -ne 1 ] || ! grep -q "^FIGURE corrected_power_mw " "$work/good_empty.log"; then
  echo "FAIL the good input gave exit $empty unlisted and $listed listed (see $work/good_empty.log)"
  exit 1
fi
echo "good input: exit $empty unlisted, $listed listed"

make_case missing_figure
damage missing_figure activity/run.log grep -v "^FIGURE workload_bank2_reads "
expect_failure missing_figure 2 "missing FIGURE workload_bank2_reads" \
  check "$work/missing_figure" --config "$config" --pending "$work/pending_listed"

make_case unparsed_instances
damage unparsed_instances power/instances.tsv awk -F '\t' -v OFS='\t' 'NR == 2 { NF = 5 } { print }'
expect_failure unparsed_instances 2 "instances.tsv:2: line not understood" \
  check "$work/unparsed_instances" --config "$config" --pending "$work/pending_listed"

make_case macro_row_missing
damage macro_row_missing power/instances.tsv grep -v -F "gen_bank[3].u_bank.u_high.u_macro	"
expect_failure macro_row_missing 2 "no row for gen_bank[3].u_bank.u_high.u_macro" \
  check "$work/macro_row_missing" --config "$config" --pending "$work/pending_listed"

make_case counts_disagree
damage counts_disagree activity/run.log awk '$2 == "workload_bank1_reads" { $3 = int($3 * 1.05) + 3 } { print }'
expect_failure counts_disagree 1 "FAIL bank 1 reads at gen_bank[1].u_bank.u_low.u_macro.A_REN" \
  check "$work/counts_disagree" --config "$config" --pending "$work/pending_listed"

make_case no_when_state
damage no_when_state power/macro0.lib python3 -c '
import re, sys
text = sys.stdin.read()
group = re.compile(r"internal_power\(\)\s*\{\s*when\s*:\s*\"A_MEN\s*&\s*!A_WEN\s*&\s*A_REN\";.*?\n\t\}\n", re.S)
damaged, count = group.subn("", text)
sys.stdout.write(damaged if count == 1 else "")'
expect_failure no_when_state 2 "0 A_CLK when states for the read state" \
  check "$work/no_when_state" --config "$config" --pending "$work/pending_listed"

make_case goal_missing
printf 'include = ["signoff/demura.limits.toml"]\nname = "%s"\n' "${key#macro_power_}" > "$work/no_goal.toml"
expect_failure goal_missing 2 "no power_mw goal" \
  check "$work/goal_missing" --config "$work/no_goal.toml" --pending "$work/pending_listed"

# Sign-off total set to the macros' own power, so the corrected total is the computed SRAM power alone
make_case listed_within_goal
damage listed_within_goal report.json python3 -c '
import json, sys
report = json.load(sys.stdin)
report["figures"]["power_mw"] = report["figures"]["macro_power_mw"]
json.dump(report, sys.stdout)'
expect_failure listed_within_goal 1 "is listed in $work/pending_listed but nothing fails" \
  check "$work/listed_within_goal" --config "$config" --pending "$work/pending_listed"

make_case over_goal_unlisted
damage over_goal_unlisted report.json python3 -c '
import json, sys
report = json.load(sys.stdin)
report["figures"]["power_mw"] += 1000
json.dump(report, sys.stdout)'
expect_failure over_goal_unlisted 1 "and not listed in $work/pending_empty" \
  check "$work/over_goal_unlisted" --config "$config" --pending "$work/pending_empty"

echo "macro power check on bad inputs: 8 cases, $( [ $failures -eq 0 ] && echo passed || echo "$failures failed")"
if [ $failures -eq 0 ]; then
  rm -rf "$work"
else
  echo "logs in $work"
fi
[ $failures -eq 0 ]

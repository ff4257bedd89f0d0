#!/bin/bash
# The power breakdown must exit 2, with its own message, on a damaged copy of a sign-off run's power report.
# Arguments: a sign-off folder and a scratch folder (default build/signoff/demura and build/power_breakdown_bad).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
run=${1:-build/signoff/demura}
out=${2:-build/power_breakdown_bad}
layout=$run/layout/final.odb
for file in "$run/power/instances.tsv" "$run/report.json" "$layout"; do
  if [ ! -s "$file" ]; then
    echo "FAIL missing input $file"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
failed=0

# a copy of the run's report and power table for each case
copy() {
  mkdir -p "$out/$1/power"
  cp "$run/report.json" "$out/$1/report.json"
  cp "$run/power/instances.tsv" "$out/$1/power/instances.tsv"
}

# name, expected exit status, expected text, then the arguments of the script
expect() {
  local name=$1 status=$2 text=$3
  shift 3
  python3 scripts/power_breakdown.py "$@" > "$out/$name.log" 2>&1
  local result=$?
  if [ "$result" -ne "$status" ]; then
    echo "FAIL $name: exit status $result, not $status (see $out/$name.log)"
    failed=1
  elif ! grep -q -F -- "$text" "$out/$name.log"; then
    echo "FAIL $name: no '$text' in $out/$name.log"
    failed=1
  else
    echo "PASS $name: exit status $status with '$text'"
  fi
}

# the undamaged copy passes
copy intact
expect intact 0 "Largest instances in other" "$out/intact" --odb "$layout"

# a figure that is not a number
copy unparsed
awk -F'\t' -v OFS='\t' 'NR == 10 { $4 = "n/a" } { print }' "$run/power/instances.tsv" > "$out/unparsed/power/instances.tsv"
expect unparsed 2 "instances.tsv:10: unparsed line" "$out/unparsed" --odb "$layout"

# 0.05 mW more on one instance, its own line still consistent
copy mismatch
awk -F'\t' -v OFS='\t' 'NR == 2 { $3 = sprintf("%.17g", $3 + 5e-5); $6 = sprintf("%.17g", $6 + 5e-5) } { print }' \
  "$run/power/instances.tsv" > "$out/mismatch/power/instances.tsv"
expect mismatch 2 "the report's power_mw is" "$out/mismatch" --odb "$layout"

# missing files
copy no_table
rm "$out/no_table/power/instances.tsv"
expect no_table 2 "missing $out/no_table/power/instances.tsv" "$out/no_table" --odb "$layout"
copy no_report
rm "$out/no_report/report.json"
expect no_report 2 "missing $out/no_report/report.json" "$out/no_report" --odb "$layout"
copy no_layout
expect no_layout 2 "missing $out/no_layout/layout/final.odb" "$out/no_layout"

exit $failed

#!/bin/bash
# flow/rc_fit.py on the estimates of a finished make rc-fit, as given and damaged: the good input must give a fit,
# each bad one must fail with its own message. Nothing is written to flow/.
# Arguments: the routed database and sign-off run of that fit (RC_ODB, RC_SIGNOFF), and its estimates folder
# (default $BUILD/rc/fit).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
if [ $# -lt 2 ]; then
  echo "FAIL usage: $0 RC_ODB RC_SIGNOFF [ESTIMATES]"
  exit 1
fi
odb=$1
signoff=$2
estimates=$(realpath "${3:-${BUILD:-build/demura}/rc/fit}")
if [ ! -s "$estimates/routed_vias.tsv" ]; then
  echo "FAIL no estimates in $estimates (run make rc-fit first)"
  exit 1
fi
work=$(mktemp -d "${TMPDIR:-/tmp}/rc_fit.XXXXXX")
failures=0
passed=0

# A folder of links to the estimates; damage NAME FILE COMMAND replaces one file by a filtered copy
make_case() {
  mkdir -p "$work/$1"
  for file in "$estimates"/*.spef "$estimates"/*.txt "$estimates"/*.tsv; do
    ln -s "$file" "$work/$1/$(basename "$file")"
  done
}
damage() {
  local name=$1 file=$2
  shift 2
  rm "$work/$name/$file"
  "$@" < "$estimates/$file" > "$work/$name/$file"
}
fit() {
  python3 flow/rc_fit.py --odb "$odb" --signoff "$signoff" --work "$work/$1" --output "$work/$1/rc_fitted.tcl" --reuse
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

# The good input must give a fit with no layer at zero and a header without a machine's path
make_case good
if ! fit good > "$work/good.log" 2>&1 || grep -q -E '/(var|tmp|work|home)/' "$work/good/rc_fitted.tcl"; then
  echo "FAIL the good input (see $work/good.log and $work/good/rc_fitted.tcl)"
  exit 1
fi
echo "good input: $(grep -c '^set_layer_rc' "$work/good/rc_fitted.tcl") layers fitted"

# Three times the routed vias leave the wires too little resistance, as the uncorrected estimate did
make_case many_vias
damage many_vias routed_vias.tsv awk -F '\t' -v OFS='\t' 'NR > 1 { for (i = 2; i <= NF; i++) $i *= 3 } { print }'
expect_failure many_vias "the fit gives no Metal" fit many_vias

make_case no_vias
rm "$work/no_vias/routed_vias.tsv"
expect_failure no_vias "missing $work/no_vias/routed_vias.tsv" fit no_vias

make_case unparsed
damage unparsed routed_vias.tsv sed '5s/\t[^\t]*$/\tmany/'
expect_failure unparsed "routed_vias.tsv:5: line not understood" fit unparsed

echo "rc_fit.py on bad inputs: $passed passed, $failures failed"
if [ $failures -eq 0 ]; then
  rm -rf "$work"
else
  echo "logs in $work"
fi
[ $failures -eq 0 ]

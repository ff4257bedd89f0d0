#!/bin/bash
# Each check of the metal-only fix stage, run on a damaged input, must fail with its own message.
# Arguments: the released base folder and its fixed folder (build/demura build/demura_fix).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
released=$1
fixed=$2
out=build/fix_bad_inputs
rm -rf "$out"
mkdir -p "$out"

# name, expected text, command: the command must fail and print the text. Cases may run side by side, so
# each verdict goes to a file of its own.
expect_failure() {
  local name=$1 text=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL $name: the check passed a bad input"
  elif ! grep -q -F -- "$text" "$out/$name.log"; then
    echo "FAIL $name: the check failed without '$text' (see $out/$name.log)"
  else
    echo "PASS $name: failed with '$text'"
  fi | tee "$out/$name.verdict"
}

for file in "$released/final.odb" "$released/final.gds" "$fixed/work/route.odb" "$fixed/work/touched.json"; do
  if [ ! -s "$file" ]; then
    echo "FAIL missing input $file"
    exit 1
  fi
done

# Checksums: a released database and GDS changed by one byte
cp "$released/final.odb" "$out/released.odb"
cp "$released/final.gds" "$out/released.gds"
grep -E "  $released/final\.(odb|gds)$" eco/fix/released.sha256 | sed "s#  $released/final#  $out/released#" > "$out/released.sha256"
printf '\0' >> "$out/released.odb"
expect_failure checksum_odb "FAIL $out/released.odb" python3 eco/fix/gds_sha256.py --check "$out/released.sha256" "$out/released.odb"
python3 - "$out/released.gds" <<'PY'
import struct, sys
path = sys.argv[1]
data = bytearray(open(path, "rb").read())
position = 0
while position < len(data):
    length, record = struct.unpack(">HB", data[position:position + 3])
    if record == 0x10:
        data[position + 4] ^= 0x01
        break
    position += length
open(path, "wb").write(data)
PY
expect_failure checksum_gds "FAIL $out/released.gds" python3 eco/fix/gds_sha256.py --check "$out/released.sha256" "$out/released.gds"

# The fix stage's own comparison, on damaged copies of the fixed database
openroad -python -exit tests/fix/damage.py "$fixed/work/route.odb" eco/fix/change.json "$out" > "$out/damage.log" 2>&1 \
  || { tail -20 "$out/damage.log"; exit 1; }
check() {
  openroad -python -exit eco/fix/fix.py check --released "$released/final.odb" --odb "$out/$1.odb" \
    --change eco/fix/change.json --touched "$fixed/work/touched.json" --out "$out/$1"
}
mkdir -p "$out/tie_removed" "$out/tie_moved" "$out/other_spare" "$out/net_unrouted" "$out/clock_unrouted" "$out/filler_moved"
expect_failure tie_removed "unconnected input pins: ['spare_r3c01_mux/A1']" check tie_removed &
expect_failure tie_moved "spare_r3c01_lo2 joins" check tie_moved &
expect_failure other_spare "spare cells changed beyond the change" check other_spare &
wait
expect_failure net_unrouted "are not the touched nets" check net_unrouted &
expect_failure clock_unrouted "clock wiring changed" check clock_unrouted &
expect_failure filler_moved "cells differ from the release" check filler_moved &
wait

# The layer comparison: a change on Activ, and no change at all
klayout -b -r tests/fix/damage_gds.py -rd input="$fixed/final.gds" -rd output="$out/activ.gds" > "$out/activ_gds.log" 2>&1 \
  || { tail -5 "$out/activ_gds.log"; exit 1; }
expect_failure gds_activ "NOT ALLOWED 1/0" klayout -b -r eco/fix/gds_layers.py -rd released="$released/final.gds" \
  -rd fixed="$out/activ.gds" -rd report="$out/gds_activ.txt"
expect_failure gds_same "no layer differs" klayout -b -r eco/fix/gds_layers.py -rd released="$released/final.gds" \
  -rd fixed="$released/final.gds" -rd report="$out/gds_same.txt"

cases=$(ls "$out"/*.verdict | wc -l)
failures=$(cat "$out"/*.verdict | grep -c "^FAIL")
if [ "$cases" -ne 10 ]; then
  echo "FAIL $cases verdicts of 10 cases"
  failures=$((failures + 1))
fi
echo "fix stage checks on bad inputs: $cases cases, $( [ "$failures" -eq 0 ] && echo passed || echo "$failures failed")"
[ "$failures" -eq 0 ]

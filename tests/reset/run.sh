#!/bin/bash
# Reset of clk alone during a bank read, against the ungated RTL in the same simulation: run.sh [--control mask|gate]
# With --control the run uses RTL with a planted fault that the comparison must catch, and must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset
out=${RESET_BUILD:-$root/build/tb/reset}
reference=${RESET_REFERENCE:-12b363d}

control=""
if [ "${1:-}" = "--control" ]; then
  control=${2:-}
  case "$control" in
    mask|gate) ;;
    *) echo "usage: run.sh [--control mask|gate]"; exit 2 ;;
  esac
fi

for tool in verilator git python3 jq; do
  if ! command -v $tool > /dev/null; then
    echo "$tool not found"
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  exit 1
fi

build=$out/${control:-normal}
rm -rf "$build"
mkdir -p "$build"

# kit models: the clock-gate cell as the library has it, the UDPs and the SRAM macros
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x16_c2_bm_bist.v")
for file in "${models[@]}" "$cells/sg13g2_stdcell.v" "$here/demura_reset_tb.sv" "$here/reference_rtl.py"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_slgcp_1.v"
if ! grep -q endmodule "$build/sg13g2_slgcp_1.v"; then
  echo "clock-gate cell not found in $cells/sg13g2_stdcell.v"
  exit 1
fi

# ungated RTL with its modules renamed
python3 "$here/reference_rtl.py" --commit "$reference" --prefix ref_ --out "$build/reference" || exit 1
mapfile -t reference_rtl < "$build/reference/files.txt"
mapfile -t rtl < <(jq -r '.files[]' "$root/design.json" | sed "s#^#$root/#")
for file in "${rtl[@]}" "${reference_rtl[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

# Planted faults. mask: the vertical stage of both designs takes the word of
# a bank that the line does not use, which the two capture registers hold
# alike until a reset of clk. gate: the gated capture register loads at the
# read's own edge, before the macro's output has changed.
plant() {
  local file=$1 expression=$2 target=$3
  sed "$expression" "$file" > "$target"
  if cmp -s "$file" "$target"; then
    echo "control $control: $file unchanged by the patch"
    exit 2
  fi
}

if [ "$control" = mask ]; then
  mkdir -p "$build/control"
  mask='s/{KNOT_BITS{row_select\[t\*5+b\]}}/{KNOT_BITS{row_select[t*5+b] | !banks_used[b]}}/'
  for i in "${!rtl[@]}"; do
    if [ "${rtl[$i]}" = "$root/rtl/dm_vstage.sv" ]; then
      plant "${rtl[$i]}" "$mask" "$build/control/dm_vstage.sv"
      rtl[$i]=$build/control/dm_vstage.sv
    fi
  done
  for i in "${!reference_rtl[@]}"; do
    if [ "$(basename "${reference_rtl[$i]}")" = ref_dm_vstage.sv ]; then
      plant "${reference_rtl[$i]}" "$mask" "$build/control/ref_dm_vstage.sv"
      reference_rtl[$i]=$build/control/ref_dm_vstage.sv
    fi
  done
elif [ "$control" = gate ]; then
  mkdir -p "$build/control"
  for i in "${!rtl[@]}"; do
    if [ "${rtl[$i]}" = "$root/rtl/dm_bank.sv" ]; then
      plant "${rtl[$i]}" 's/\.enable      (read_done),/.enable      (rd_en),/' "$build/control/dm_bank.sv"
      rtl[$i]=$build/control/dm_bank.sv
    fi
  done
fi

# at most three compile jobs
start=$(date +%s)
verilator --binary --timing -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --timescale 1ns/1ps --top-module demura_reset_tb --Mdir "$build/obj" -o reset_tb --output-split 20000 \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
  "${models[@]}" "$build/sg13g2_slgcp_1.v" "${rtl[@]}" "${reference_rtl[@]}" "$here/demura_reset_tb.sv" \
  > "$build/build.log" 2>&1
status=$?
built=$(date +%s)
if [ $status -ne 0 ] || [ ! -x "$build/obj/reset_tb" ]; then
  tail -n 30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

timeout 300 "$build/obj/reset_tb" > "$build/run.log" 2>&1
status=$?
finished=$(date +%s)
cat "$build/run.log"
echo "build $((built - start)) s, run $((finished - built)) s"
if [ $status -ne 0 ]; then
  echo "simulation ended with status $status"
  exit 1
fi
if grep -q -E '^ERROR|%Error|Assertion failed' "$build/run.log"; then
  exit 1
fi
grep -v -E '^- |finish' "$build/run.log" | tail -n 1 | grep -q '^RESET PASS$' || exit 1

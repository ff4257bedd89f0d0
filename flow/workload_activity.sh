#!/bin/bash
# Toggle activity of a netlist over the testbench's workload window, from a gate-level run in Verilator
# Usage: flow/workload_activity.sh NETLIST PERIOD_NS OUT [SIM]
# SIM is the build folder of the simulation (default OUT/sim), which is kept while its sources are unchanged.
# WORKLOAD_TEST names the bench's test (default workload).
set -u

# The whole script is read before it runs, so that an edit or a checkout during a run cannot change it
{

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
period=${2:-}
out=${3:-}
sim=${4:-}
test=${WORKLOAD_TEST:-workload}
threads=${THREADS:-4}
bench=$root/tb/demura_tb.sv

fail() {
  echo "FAIL workload activity: $*" >&2
  exit 1
}

if [ -z "$netlist" ] || [ -z "$period" ] || [ -z "$out" ]; then
  fail "usage: $0 NETLIST PERIOD_NS OUT"
fi
for tool in yosys verilator python3 make; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$bench" ] || fail "no testbench $bench"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/activity.tcl"
sim=${sim:-$out/sim}
mkdir -p "$sim"
sim=$(cd "$sim" && pwd)

# One build at a time in a folder, since two makes may start the same one
exec 9> "$sim/lock"
flock 9 || fail "no lock on $sim"

# Cell models: standard cells from the typical Liberty, the clock gate as a latch, SRAMs from the kit
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams="$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $sram_dir/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
for file in $cell_lib $srams; do
  [ -s "$file" ] || fail "no kit file $file"
done
yosys -q -l "$sim/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $sim/cells_liberty.v" \
  || fail "cell models not written from $cell_lib"

# A cell's internal nets are left out of the trace, which would otherwise take more than twice as long
awk '
/^module / { delete port }
/^  (input|output) / { name = $NF; sub(/;$/, "", name); port[name] = 1 }
/^  (wire|reg) / && !(substr($NF, 1, length($NF) - 1) in port) {
  print "  /*verilator tracing_off*/"; print; print "  /*verilator tracing_on*/"; next
}
{ print }' "$sim/cells_liberty.v" > "$sim/cells.v"

# read_liberty leaves out the clock gate, whose enable latch is open while CLK is low
cat > "$sim/sg13g2_slgcp_1.sv" <<'VERILOG'
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
VERILOG

# Only the design is traced, and of each SRAM only its pins
cat > "$sim/trace.vlt" <<VLT
\`verilator_config
tracing_off -scope "demura_tb"
tracing_on -scope "demura_tb.dut.*"
tracing_off -file "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
VLT

# The build is kept while its sources and options are unchanged
sources="$sim/trace.vlt $sim/cells.v $sim/sg13g2_slgcp_1.sv $srams $netlist $bench"
options="--cc --exe --build --timing --timescale 1ns/1ps --trace-saif --trace-underscore -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style
  -Wno-MODDUP -Wno-UNOPTFLAT --top-module demura_tb --prefix Vbench --output-groups 4 --output-split-cfuncs 1000
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1"
key=$( (echo "$options"; sha256sum $sources "$root/flow/workload_main.cpp" | cut -d' ' -f1) | sha256sum | cut -d' ' -f1)

if [ ! -x "$sim/obj/workload" ] || [ "$(cat "$sim/build.key" 2>/dev/null)" != "$key" ]; then
  rm -rf "$sim/obj" "$sim/build.key"
  echo "building the gate-level simulation of $netlist"
  start=$(date +%s)
  if ! timeout 3600 verilator $options -j "$threads" -Mdir "$sim/obj" -o workload "$root/flow/workload_main.cpp" $sources \
      > "$sim/build.log" 2>&1; then
    tail -20 "$sim/build.log"
    fail "Verilator build, see $sim/build.log"
  fi
  echo "$key" > "$sim/build.key"
  echo "built in $(( $(date +%s) - start )) s"
fi
flock -u 9

# figure lines of a run log, failing unless the bench passed
figures() {
  local log=$1
  grep -q 'BENCH FAIL\|^%Error\|^ERROR' "$log" && fail "the bench failed, see $log"
  [ "$(grep -v -E '^- |\$finish' "$log" | tail -n 1)" = "BENCH PASS" ] || fail "no BENCH PASS at the end of $log"
  grep '^FIGURE ' "$log" || true
}

# First run: the window
arguments="+test=$test +period_ns=$period"
cd "$root"
start=$(date +%s)
timeout 900 "$sim/obj/workload" $arguments > "$out/window.log" 2>&1 || fail "first run ended with status $?, see $out/window.log"
figures "$out/window.log" > "$out/window_figures.txt" || exit 1
from_ns=$(awk '$2 == "workload_start_ns" { print $3 }' "$out/window_figures.txt")
to_ns=$(awk '$2 == "workload_end_ns" { print $3 }' "$out/window_figures.txt")
[ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "no window (workload_start_ns and workload_end_ns) in $out/window.log"
from_ps=$(python3 -c "print(round($from_ns * 1000))")
to_ps=$(python3 -c "print(round($to_ns * 1000))")
echo "window $from_ns to $to_ns ns (first run $(( $(date +%s) - start )) s)"

# Second run: the same run, traced over the window
rm -f "$out/activity_start.saif" "$out/activity_window.saif" "$out/activity.tcl"
start=$(date +%s)
timeout 1800 "$sim/obj/workload" $arguments +window_from_ps=$from_ps +window_to_ps=$to_ps +saif="$out/activity" \
  > "$out/run.log" 2>&1 || fail "traced run ended with status $?, see $out/run.log"
figures "$out/run.log" > "$out/run_figures.txt" || exit 1
cmp -s "$out/window_figures.txt" "$out/run_figures.txt" || fail "the traced run printed other figures than the first"
echo "traced run $(( $(date +%s) - start )) s"

clocks=$(awk '$2 == "workload_clocks" { print $3 }' "$out/run_figures.txt")
[ -n "$clocks" ] || fail "no workload_clocks in $out/run.log"
python3 "$root/scripts/saif_activity.py" "$out/activity_start.saif" "$out/activity_window.saif" \
  --from-ps "$from_ps" --to-ps "$to_ps" --scope demura_tb/dut --clocks "$clocks" --out "$out/activity.tcl" \
  || fail "activity not written"
exit 0
}

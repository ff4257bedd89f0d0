#!/bin/bash
# The workload power estimate on bad inputs: every case must fail with its own message, and the intact inputs
# must pass. Run from make (power-estimate-bad), which exports the kit's paths.
# Arguments: a database, its synthesized netlist, the folder of make power-activity for that netlist at
# 8.2815 ns, and a scratch folder (default build/demura/5_cts.odb, build/demura/1_synth.v,
# build/demura/power_estimate and build/power_estimate_bad).
set -u

# Read whole before it runs, so that an edit during a run cannot change it
{

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
database=${1:-build/demura/5_cts.odb}
netlist=${2:-build/demura/1_synth.v}
estimate=${3:-build/demura/power_estimate}
out=${4:-build/power_estimate_bad}
activity=$estimate/activity_8.2815
threads=${POWER_THREADS:-4}
for file in "$database" "$netlist" "$activity/activity.tcl" "$activity/run.log" "$estimate/sim/obj/workload"; do
  if [ ! -s "$file" ]; then
    echo "FAIL missing input $file"
    exit 1
  fi
done
for name in STDCELL_TYP_LIB SRAM_TYP_LIBS PLATFORM_DIR SDC_FUNC; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL $name not set (run from make power-estimate-bad)"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
failed=0

# name, expected exit status (0 or "fail"), expected text, then the command
expect() {
  local name=$1 status=$2 text=$3
  shift 3
  "$@" > "$out/$name.log" 2>&1
  local result=$?
  if { [ "$status" = 0 ] && [ $result -ne 0 ]; } || { [ "$status" = fail ] && [ $result -eq 0 ]; }; then
    echo "FAIL $name: exit status $result (see $out/$name.log)"
    failed=1
  elif ! grep -q -F -- "$text" "$out/$name.log"; then
    echo "FAIL $name: no '$text' in $out/$name.log"
    failed=1
  else
    echo "PASS $name: exit status $result with '$text'"
  fi
}

# the estimate of one case: activity table, database, output folder
estimate() {
  PERIOD=8.2815 POWER_ACTIVITY=$1 POWER_ODB=$2 POWER_OUT=$3 POWER_PARASITICS=placement \
    timeout 1200 openroad -exit -no_init -threads "$threads" flow/power_estimate.tcl
}

# Window arithmetic on a small design whose counts are known: toggles in (12, 52] ns and high time in it
window=$out/window
mkdir -p "$window"
build_window() {
  verilator --cc --exe --build --timing --timescale 1ns/1ps --trace-saif -Wno-fatal --top-module demura_tb \
    --prefix Vbench -Mdir "$window/obj" -o window flow/workload_main.cpp tests/cases/activity_window/window_tb.sv
}
run_window() {
  "$window/obj/window" +window_from_ps=12000 +window_to_ps=$1 +saif="$window/$2" \
    && python3 scripts/saif_activity.py "$window/$2_start.saif" "$window/$2_window.saif" --from-ps 12000 --to-ps "$1" \
      --scope demura_tb/dut --clocks 4 --out "$window/$2.tcl" \
    && tail -n +2 "$window/$2.tcl" | diff - <(tail -n +2 tests/cases/activity_window/expected.tcl) && echo "window counts as expected"
}
expect window_build 0 "" build_window
expect window 0 "window counts as expected" run_window 52000 intact
expect window_late fail "before the window closed" run_window 200000 late

# Window files that do not fit the window
saif() {
  python3 scripts/saif_activity.py "$@" --scope demura_tb/dut --out "$window/bad.tcl"
}
expect saif_no_start fail "cannot read" saif "$window/none.saif" "$window/intact_window.saif" --from-ps 12000 --to-ps 52000
expect saif_other_end fail "expected the window's end 60000" \
  saif "$window/intact_start.saif" "$window/intact_window.saif" --from-ps 12000 --to-ps 60000
: > "$window/empty.saif"
expect saif_empty fail "no TIMESCALE" saif "$window/intact_start.saif" "$window/empty.saif" --from-ps 12000 --to-ps 52000

# The gate-level run: no netlist, and a run of the bench that opens no window
expect sim_no_netlist fail "no netlist" flow/workload_activity.sh "$out/none.v" 8.2815 "$out/sim_none"
expect sim_no_window fail "no window" env WORKLOAD_TEST=model \
  flow/workload_activity.sh "$netlist" 8.2815 "$out/sim_no_window" "$estimate/sim"

# Activity tables: missing, empty, without its window, one register's output left out
expect no_activity fail "no activity file" estimate "$out/none.tcl" "$database" "$out/no_activity"
: > "$out/empty.tcl"
expect empty_activity fail "names no window" estimate "$out/empty.tcl" "$database" "$out/empty_activity"
head -1 "$activity/activity.tcl" > "$out/header_only.tcl"
expect header_only fail "no activity in" estimate "$out/header_only.tcl" "$database" "$out/header_only"
tail -n +2 "$activity/activity.tcl" > "$out/no_window.tcl"
expect no_window fail "names no window" estimate "$out/no_window.tcl" "$database" "$out/no_window"
register=$(grep -m 1 -o 'activity(u_interp\.u_timing\.[^)]*_DFF[^)]*\.Q)' "$activity/activity.tcl" | sed 's/^activity(//; s/\.Q)$//')
if [ -z "$register" ]; then
  echo "FAIL no register of u_interp.u_timing in $activity/activity.tcl"
  failed=1
else
  grep -v -F "activity($register.Q)" "$activity/activity.tcl" > "$out/register_left_out.tcl"
  expect register_left_out fail "register $(echo "$register" | sed 's/\\//g')" \
    estimate "$out/register_left_out.tcl" "$database" "$out/register_left_out"
fi

# Databases: missing, with a clock gate and with a flip-flop that the simulation does not know
expect no_database fail "no database" estimate "$activity/activity.tcl" "$out/none.odb" "$out/no_database"
for cell in sg13g2_slgcp_1:added_gate sg13g2_dfrbpq_1:added_flop; do
  master=${cell%%:*}
  name=${cell##*:}
  ADD_INPUT=$database ADD_OUTPUT=$out/$name.odb ADD_MASTER=$master ADD_NAME=$name \
    openroad -exit -no_init -threads "$threads" tests/power/add_cell.tcl > "$out/$name.odb.log" 2>&1 \
    || { echo "FAIL database with $name not written (see $out/$name.odb.log)"; failed=1; continue; }
  kind=$([ "$master" = sg13g2_slgcp_1 ] && echo "clock gate" || echo register)
  expect "$name" fail "$kind $name ($master)" estimate "$activity/activity.tcl" "$out/$name.odb" "$out/$name"
done

# The intact inputs
expect intact 0 "FIGURE estimate_power_mw" estimate "$activity/activity.tcl" "$database" "$out/intact"

if [ $failed -ne 0 ]; then
  echo "FAIL some cases did not behave as expected"
  exit 1
fi
echo "PASS every case"
}

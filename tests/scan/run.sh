#!/bin/bash
# Scan shift simulation of a database's netlist in Verilator, failing on any wrong bit or chain length
# Usage: tests/scan/run.sh [DATABASE] [NETLIST]
# DATABASE defaults to build/demura/4_place.odb. NETLIST, when given, is simulated in place of the one written
# from DATABASE, whose chain lengths are still expected.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/demura/4_place.odb}
netlist=${2:-}
out=${SCAN_BUILD:-$root/build/scan}
threads=${THREADS:-2}
mkdir -p "$out"
rm -rf "$out/obj" "$out/chains.txt"

for tool in openroad yosys verilator; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL: PDK_ROOT not set"
  exit 1
fi
if [ ! -f "$database" ]; then
  echo "FAIL: no database $database"
  exit 1
fi
if [ -n "$netlist" ] && [ ! -f "$netlist" ]; then
  echo "FAIL: no netlist $netlist"
  exit 1
fi

# Netlist and chain lengths from the database
SCAN_DATABASE=$database SCAN_NETLIST=$out/demura_scan.v SCAN_CHAINS=$out/chains.txt \
  timeout 600 openroad -exit -no_init -threads "$threads" "$root/tests/scan/write_netlist.tcl" \
  > "$out/write_netlist.log" 2>&1
status=$?
grep -E '^(chain|clk|apb_pclk)' "$out/write_netlist.log"
if [ $status -ne 0 ] || [ ! -s "$out/chains.txt" ]; then
  tail -20 "$out/write_netlist.log"
  echo "FAIL: netlist or chains not written from $database"
  exit 1
fi
netlist=${netlist:-$out/demura_scan.v}

# Cell models from the kit's Liberty, SRAMs as black boxes
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if ! yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.v" \
  || ! yosys -q -p "read_liberty -lib $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
    $sram_lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $out/srams.v"; then
  echo "FAIL: cell models not written"
  exit 1
fi

# read_liberty leaves out the clock gate, whose enable latch is open while CLK is low
cat > "$out/sg13g2_slgcp_1.sv" <<'VERILOG'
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

# Simulation
if ! timeout 600 verilator --binary --timing -j "$threads" -O1 -Wno-fatal \
    --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift \
    "$out/cells.v" "$out/srams.v" "$out/sg13g2_slgcp_1.sv" "$netlist" "$root/tests/scan/scan_shift_tb.sv" \
    > "$out/verilator.log" 2>&1; then
  tail -20 "$out/verilator.log"
  echo "FAIL: Verilator build"
  exit 1
fi
warnings=$(grep -c '^%Warning' "$out/verilator.log")
if [ "$warnings" -gt 0 ]; then
  echo "note: $warnings Verilator warnings in $out/verilator.log"
fi

arguments=$(awk '{printf "+length%d=%d +inversion%d=%d ", $1, $3, $1, $4}' "$out/chains.txt")
timeout 300 "$out/obj/scan_shift" $arguments > "$out/scan_shift.log" 2>&1
status=$?
grep -v -E '^- |^\$finish' "$out/scan_shift.log"
if [ $status -ne 0 ]; then
  echo "FAIL: simulation ended with status $status"
  exit 1
fi
grep -q '^9 passed, 0 failed$' "$out/scan_shift.log" || { echo "FAIL: result line missing"; exit 1; }

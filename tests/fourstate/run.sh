#!/bin/bash
# Four-state reset simulation of the RTL in Icarus, failing on any unknown output after reset.
# FOURSTATE_RTL may name other RTL files in place of those of design.json.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FOURSTATE_BUILD:-$root/build/tb/fourstate}
mkdir -p "$out"
rm -f "$out/fourstate.vvp" "$out/fourstate.log"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ -n "${FOURSTATE_RTL:-}" ]; then
  rtl=$FOURSTATE_RTL
else
  rtl=$(jq -r '.files[]' "$root/design.json" | sed "s#^#$root/#")
fi

# Icarus cannot parse the cell library's specify blocks, so the clock-gate cell
# is taken from the kit without its timing checks.
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" \
  | sed '/specify/,/endspecify/d; s/delayed_//g' > "$out/sg13g2_slgcp_1.v"
if ! grep -q endmodule "$out/sg13g2_slgcp_1.v"; then
  echo "clock-gate cell not found in $cells/sg13g2_stdcell.v"
  exit 1
fi

iverilog -g2012 -DFUNCTIONAL -s demura_fourstate_tb -o "$out/fourstate.vvp" \
  "$cells/sg13g2_udp.v" "$out/sg13g2_slgcp_1.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  $rtl "$root/tests/fourstate/demura_fourstate_tb.sv" || exit 1

timeout 900 vvp -n "$out/fourstate.vvp" > "$out/fourstate.log" 2>&1
status=$?
cat "$out/fourstate.log"
if [ $status -ne 0 ]; then
  echo "vvp ended with status $status"
  exit 1
fi
# X on the inputs before the resets may trip assertions; from the resets on, none may fail
early=$(sed '/^resets applied/q' "$out/fourstate.log" | grep -c '^ERROR')
late=$(sed '1,/^resets applied/d' "$out/fourstate.log" | grep -c '^ERROR')
if [ "$early" -gt 0 ]; then
  echo "note: $early assertion failures before the resets were applied"
fi
if [ "$late" -gt 0 ]; then
  echo "$late assertion failures after the resets were applied"
  exit 1
fi
grep -v 'finish called' "$out/fourstate.log" | tail -n 1 | grep -q '^FOURSTATE PASS$' || exit 1

#!/bin/bash
# The scan shift check in the simulator: exit 0 only when the bench ran to its end and printed its pass line.
set -u
cd "$(dirname "$0")/.."

netlist=${1:-}
report=${2:-}
out=${SCAN_SHIFT_DIR:-build/scan}
bench=${SCAN_SHIFT_BENCH:-tests/scan_shift_tb.sv}
package=${SCAN_SHIFT_PACKAGE:-rtl/router_pkg.sv}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

for file in "$netlist" "$report"; do
  if [ ! -s "$file" ]; then
    echo "SCAN-SHIFT FAIL: no netlist or chain report at '$file'"
    exit 1
  fi
done

# Scan flops are the kit's sdf* and sedf* cells. Spare flops (spare_*) are
# scan cells in no chain until a metal change puts one to use.
scan_cells=$(grep -E '^\s*sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+ ' "$netlist")
spare_flops=$(grep -cE '^\s*\S+ \\?spare_' <<<"$scan_cells")
scan_flops=$(grep -cvE '^\s*\S+ \\?spare_' <<<"$scan_cells")
echo "netlist $netlist: $scan_flops scan flops and $spare_flops spare flops; chain report $report"

timeout 600 poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY=#0 \
  "$package" "$netlist" sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$bench" --top scan_shift_tb +chains="$report" +scan_flops="$scan_flops" >"$out/scan_shift.log" 2>&1
status=$?

awk '/^chain  expected/ { table = 1 } table || /SCAN-SHIFT|ERROR|[Ee]rror/ { print } /SCAN-SHIFT/ { table = 0 }' \
  "$out/scan_shift.log" | head -60
if [ "$status" -eq 124 ]; then
  echo "SCAN-SHIFT FAIL: the simulator did not finish within 600 s, see $out/scan_shift.log"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "SCAN-SHIFT FAIL: the simulator exited with $status, see $out/scan_shift.log"
  exit 1
fi
grep -q '^SCAN-SHIFT PASS' "$out/scan_shift.log" || { echo "SCAN-SHIFT FAIL: no pass line in $out/scan_shift.log"; exit 1; }

#!/bin/bash
# The four-state reset check in the simulator: exit 0 only when the bench ran to its end and printed its pass line.
set -u
cd "$(dirname "$0")/.."

out=${FOUR_STATE_DIR:-build/four_state}
bench=${FOUR_STATE_BENCH:-tests/four_state_tb.sv}
design=${FOUR_STATE_DESIGN:-design.json}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 \
  $sources sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$bench" --top four_state_tb >"$out/four_state.log" 2>&1
status=$?

grep -E 'FOUR-STATE|Error|error' "$out/four_state.log" | head -20
if [ "$status" -ne 0 ]; then
  echo "the simulator exited with $status, see $out/four_state.log"
  exit 1
fi
grep -q '^FOUR-STATE PASS' "$out/four_state.log" || { echo "no pass line in $out/four_state.log"; exit 1; }

#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=${SHARED_INPUT_DIR:-build/shared_input}
name=${SHARED_INPUT_NAME:-shared_input}
bench=${SHARED_INPUT_BENCH:-tests/shared_input_tb.sv}
design=${SHARED_INPUT_DESIGN:-build/r12/src/design.json}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
log=$out/$name.log
mkdir -p "$out"

if [ ! -s "$design" ]; then
  echo "SHARED-INPUT FAIL: no sources at $design"
  exit 1
fi
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1

# Plusargs of the case follow on the command line.
timeout 600 poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 \
  $sources sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$bench" --top shared_input_tb "$@" >"$log" 2>&1
status=$?

awk '/^input / { table = 1 } table || /ERROR|[Ee]rror/ { print } /^SHARED-INPUT (PASS|FAIL)/ { table = 0 }' "$log" | head -60
if [ "$status" -eq 124 ]; then
  echo "SHARED-INPUT FAIL: the simulator did not finish within 600 s, see $log"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "SHARED-INPUT FAIL: the simulator exited with $status, see $log"
  exit 1
fi
grep -q '^SHARED-INPUT PASS' "$log" || { echo "SHARED-INPUT FAIL: no pass line in $log"; exit 1; }

#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tb}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
runs=(
  "+test=workload"
  "+test=latency"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=back_to_back"
  "+test=blocked_output"
  "+test=core_reset"
  "+test=axi_reset"
  "+test=protocol_errors"
  "+test=local_tags"
  "+test=config_change"
  "+test=axi_collisions"
)

mkdir -p "$build"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY=#0 ${BENCH_DEFINES:-} ${BENCH_FLAGS:-} \
    --top-module router_tb --Mdir "$build/obj" -o router_tb \
    $sources sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    tb/router_model.sv tb/router_tb.sv >"$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/router_tb" $run +period_ns=9.523 >"$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-28s %-5s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | tr '\n' ' ')"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
BUILD_DIR=build/tb_vcs1 BENCH_DEFINES=+define+ROUTER_VCS_PER_CLASS=1 exec "$(dirname "$0")/run_bench.sh"

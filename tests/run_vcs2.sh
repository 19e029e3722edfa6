#!/bin/bash
BUILD_DIR=build/tb_vcs2 BENCH_DEFINES=+define+ROUTER_VCS_PER_CLASS=2 exec "$(dirname "$0")/run_bench.sh"

#!/bin/bash
# Times make ci on a fresh clone, as CI runs it: empty HOME, empty build
# folder and the clean environment of .ci/run. Every recipe line is logged
# by scripts/timed_shell.sh, and the machine's memory and CPU use every
# five seconds.
# Usage: scripts/ci_measure.sh COMMIT CLONE_DIR OUT_DIR
set -euo pipefail
commit=$1
clone=$(realpath -m "$2")
out=$(realpath -m "$3")
repo=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)

rm -rf "$clone" "$out"
mkdir -p "$out"
git clone -q "$repo" "$clone"
git -C "$clone" checkout -q "$commit"

# An older commit has no timing shell of its own
cp "$repo/scripts/timed_shell.sh" "$out/timed_shell.sh"

# MACHINE SAMPLES
# Seconds since the epoch, memory in use (MiB) and the busy share of all
# cores since the last sample (%)
sample_machine() {
  local previous_total=0 previous_idle=0
  while true; do
    read -r _ user nice system idle iowait irq softirq steal _ < /proc/stat
    local total=$((user + nice + system + idle + iowait + irq + softirq + steal))
    local idle_all=$((idle + iowait))
    local used
    used=$(free -m | awk '/^Mem:/ {print $3}')
    if [ "$previous_total" -gt 0 ]; then
      echo "$(date +%s) $used $((100 * (total - previous_total - idle_all + previous_idle) / (total - previous_total)))"
    fi
    previous_total=$total
    previous_idle=$idle_all
    sleep 5
  done
}
sample_machine > "$out/machine.log" &
sampler=$!
trap 'kill $sampler' EXIT

cd "$clone"
start=$(date +%s)
status=0
env -i PATH="$PATH" PDK_ROOT="$PDK_ROOT" FLOW_HOME="$FLOW_HOME" PYTHON_EXE="$PYTHON_EXE" TERM=dumb \
  HOME="$(mktemp -d)" TMPDIR=/tmp STEP_LOG="$out/steps.tsv" \
  make ci SHELL="$out/timed_shell.sh" > "$out/ci.log" 2>&1 || status=$?
end=$(date +%s)
echo "commit $(git rev-parse HEAD) start $start end $end seconds $((end - start)) status $status" > "$out/summary.txt"
cat "$out/summary.txt"
exit $status

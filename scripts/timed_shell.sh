#!/bin/bash
# A shell for make that times each recipe line: make ci SHELL=scripts/timed_shell.sh
# with STEP_LOG naming the log. It runs the line with bash, as make would,
# and appends one tab-separated row per line: make level, start and end in
# seconds since the epoch, wall seconds, the largest resident set of any
# process the line waited for (kB), the exit status, the line's own number
# and that of the line that started its make, and the line itself (the
# first 300 characters, on one line). The line's exit status is returned
# unchanged.
log=${STEP_LOG:?STEP_LOG names the timing log}
parent=${STEP_PARENT:-0}
export STEP_PARENT=$$
rss=$(mktemp)
start=$(date +%s.%N)
/usr/bin/time -f '%M' -o "$rss" /bin/bash "$@"
status=$?
end=$(date +%s.%N)
line=${!#}
line=${line//$'\n'/ }
line=${line//$'\t'/ }
printf '%s\t%.1f\t%.1f\t%.1f\t%s\t%s\t%s\t%s\t%s\n' "${MAKELEVEL:-0}" "$start" "$end" "$(echo "$end - $start" | bc)" \
  "$(tail -n 1 "$rss")" "$status" "$$" "$parent" "${line:0:300}" >> "$log"
rm -f "$rss"
exit $status

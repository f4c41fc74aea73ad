#!/usr/bin/env bash
# ============================================================================
# step.sh : run one test step and record its verdict
# ============================================================================
# usage: step.sh RESULTS NAME COMMAND...
# The line gives the step's elapsed time and the processor time of all that it
# ran, whose ratio is the number of cores that it kept busy.
results=$1
name=$2
shift 2
log_dir=$(dirname "$results")/logs
mkdir -p "$log_dir"
log="$log_dir/$name.log"
times="$log_dir/$name.time"

TIMEFORMAT='%0R %0U %0S'
if { time "$@" > "$log" 2>&1; } 2> "$times"; then
  verdict=PASS
else
  verdict=FAIL
fi
read -r seconds user system < "$times"
line=$(printf '%-28s %s %6d s %7d s cpu' "$name" "$verdict" "${seconds:-0}" $(( ${user:-0} + ${system:-0} )))

# Steps run side by side in CI. The lock keeps each results line whole and
# each failure's log excerpt together on the console.
{
  flock 9
  printf '%s\n' "$line" >> "$results"
  printf '%s\n' "$line"
  if [ "$verdict" = FAIL ]; then
    tail -25 "$log" | sed 's/^/    /'
  fi
} 9>> "$results.lock"
exit 0

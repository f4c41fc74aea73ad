#!/usr/bin/env bash
# ============================================================================
# step.sh : run one test step and record its verdict
# ============================================================================
# usage: step.sh RESULTS NAME COMMAND...
results=$1
name=$2
shift 2
log_dir=$(dirname "$results")/logs
mkdir -p "$log_dir"
log="$log_dir/$name.log"
start=$(date +%s)
if "$@" > "$log" 2>&1; then
  verdict=PASS
else
  verdict=FAIL
fi
seconds=$(( $(date +%s) - start ))
printf '%-28s %s %6d s\n' "$name" "$verdict" "$seconds" | tee -a "$results"
if [ "$verdict" = FAIL ]; then
  tail -25 "$log" | sed 's/^/    /'
fi
exit 0

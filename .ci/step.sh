#!/usr/bin/env bash
# ============================================================================
# step.sh : run one test step and record its verdict
# ============================================================================
# usage: step.sh RESULTS NAME COMMAND...
#        step.sh --summary RESULTS [STEP...]
# The line gives the step's elapsed time and the processor time of all that it
# ran, whose ratio is the number of cores that it kept busy.

# ---- Summary ----------------------------------------------------------------
# Named steps are put first, in the order given, and a named step without a
# line fails. Any verdict other than PASS or LISTED counts as failed.
if [ "$1" = --summary ]; then
  results=$2
  shift 2
  if [ $# -gt 0 ]; then
    printf '%s\n' "$@" | awk '
      NR == FNR { order[++count] = $1; named[$1]; next }
      /^[^[:space:]]/ { step = $1; if (!(step in block)) ran[++runs] = step }
      { block[step] = block[step] $0 "\n" }
      END {
        for (i = 1; i <= count; i++) {
          if (order[i] in block) printf "%s", block[order[i]]
          else printf "%-28s FAIL (no result)\n", order[i]
        }
        for (i = 1; i <= runs; i++) if (!(ran[i] in named)) printf "%s", block[ran[i]]
      }' - "$results" > "$results.sorted" || exit 1
    mv "$results.sorted" "$results"
  fi
  cat "$results" || exit 1
  awk '
    /^[^[:space:]]/ { if ($2 == "PASS") passed++; else if ($2 == "LISTED") listed++; else failed++ }
    END { printf "%d passed, %d listed, %d failed\n", passed, listed, failed; exit (failed > 0) }' "$results"
  exit
fi

# ---- Step -------------------------------------------------------------------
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

# ---- Empty targets ------------------------------------------------------------
# A check whose make rules are lost stays a phony target without a recipe,
# and make passes it with nothing done. A step fails when make found
# nothing to do for a target named on its command line. Build steps
# (build-*) may find their layouts up to date.
if [ "$verdict" = PASS ] && [ "${name#build-}" = "$name" ]; then
  for word in "$@"; do
    case $word in -*|*=*|*/*) continue ;; esac
    if grep -qF "Nothing to be done for '$word'." "$log"; then
      verdict=FAIL
      echo "step: make had nothing to do for '$word', which has no recipe" >> "$log"
    fi
  done
fi

# ---- Listed misses ----------------------------------------------------------
# A check that passes on a row of signoff/pending prints "LISTED KEY FIGURE",
# and a step that passed with such lines is LISTED. A line that begins with
# the word in any other form, or names a key that the list lacks, fails the
# step, so that a changed message cannot pass unseen. STEP_PENDING names
# another list, for the fault target.
pending=${STEP_PENDING:-$(dirname "$0")/../signoff/pending}
notes=$(awk -v pending="$pending" '
  BEGIN {
    while ((getline row < pending) > 0) {
      if (row !~ /^[[:space:]]*(#|$)/) { split(row, field); rows[field[1]] }
    }
  }
  tolower($0) !~ /^[[:space:]]*listed([[:space:]]|$)/ { next }
  $0 !~ /^LISTED +[^[:space:]:]+ +-?[0-9]+(\.[0-9]+)?( |$)/ { print "unreadable: " $0; next }
  !($2 in rows) { print "not pending: " $2; next }
  !seen[$2]++ { print "listed: " $2 }' "$log") || notes="unreadable: $log"
if [ -n "$notes" ]; then
  if grep -qv '^listed: ' <<< "$notes"; then
    verdict=FAIL
    notes=$(grep -v '^listed: ' <<< "$notes")
  elif [ "$verdict" = PASS ]; then
    verdict=LISTED
  else
    notes=
  fi
fi
line=$(printf '%-28s %-6s %6d s %7d s cpu' "$name" "$verdict" "${seconds:-0}" $(( ${user:-0} + ${system:-0} )))

# Steps run side by side in CI. The lock keeps each results line whole and
# each failure's log excerpt together on the console.
{
  flock 9
  printf '%s\n' "$line" >> "$results"
  printf '%s\n' "$line"
  if [ -n "$notes" ]; then
    sed 's/^/    /' <<< "$notes" | tee -a "$results"
  fi
  if [ "$verdict" = FAIL ]; then
    tail -25 "$log" | sed 's/^/    /'
  fi
} 9>> "$results.lock"
exit 0

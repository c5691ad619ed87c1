#!/bin/bash
# ============================================================================
# memory_log.sh - machine memory in use, sampled every 5 s
# ============================================================================
# memory_log.sh LOG WATCHED_PID   appends "time GB" rows while WATCHED_PID lives
# memory_log.sh --peak LOG        prints the highest row
set -u

if [ "${1:-}" = "--peak" ]; then
  sort -k2,2 -g "$2" | tail -1 | awk '{printf "memory: peak %s GB in use at %s\n", $2, $1}'
  exit 0
fi

log=$1
watched=$2
: > "$log"

# The watched process is the one that starts this, so the sampling ends with
# it even where nobody stops the sampler.
pause=
trap '[ -n "$pause" ] && kill "$pause" 2> /dev/null; exit 0' TERM INT
while kill -0 "$watched" 2> /dev/null; do
  awk -v time="$(date +%T)" '
    /^MemTotal:/     { total = $2 }
    /^MemAvailable:/ { available = $2 }
    END              { printf "%s %.2f\n", time, (total - available) / 1048576 }
  ' /proc/meminfo >> "$log"
  sleep 5 &
  pause=$!
  wait "$pause"
done

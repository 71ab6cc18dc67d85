#!/bin/sh
# Bench run on a gate-level netlist for the power measurement, in poppy.
# Environment: BENCH_FILELIST, BENCH_TOP, BENCH_LOG; for activity over a window also
# ACTIVITY_FILE, ACTIVITY_SCOPE (hierarchy with dots), ACTIVITY_FROM_NS, ACTIVITY_TO_NS.
# Words: the bench's plusargs.
set -u

# Times in ticks of the 1 ps precision; the run stops at the end of the window
window=""
if [ -n "${ACTIVITY_FILE:-}" ]; then
  from=$(awk -v t="$ACTIVITY_FROM_NS" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
  to=$(awk -v t="$ACTIVITY_TO_NS" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
  window="--activity $ACTIVITY_FILE --activity-scope $ACTIVITY_SCOPE --activity-from $from -timeout $to"
fi

# shellcheck disable=SC2086
poppy sim -f "$BENCH_FILELIST" --top "$BENCH_TOP" --timescale 1ns/1ps --threads 1 $window "$@" \
  > "$BENCH_LOG" 2>&1

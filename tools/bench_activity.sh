#!/bin/sh
# Bench run on a gate-level netlist for the power measurement, in poppy.
# Environment: BENCH_FILELIST, BENCH_TOP, BENCH_LOG; BENCH_PRECISION (time precision, 1ps,
# 100fs, 10fs or 1fs; default 1ps); for activity over a window also ACTIVITY_FILE,
# ACTIVITY_SCOPE (hierarchy with dots), ACTIVITY_FROM_NS, ACTIVITY_TO_NS.
# Words: the bench's plusargs.
set -u

# The bench declares a precision of 1 ps, which would round half of 1.111 ns to 556 ps, so a
# finer precision overrides it in every module
precision=${BENCH_PRECISION:-1ps}
timescale="--timescale-override 1ns/$precision"
case "$precision" in
  1ps) steps_per_ns=1000; timescale="--timescale 1ns/1ps" ;;
  100fs) steps_per_ns=10000 ;;
  10fs) steps_per_ns=100000 ;;
  1fs) steps_per_ns=1000000 ;;
  *) echo "unknown time precision $precision" > "$BENCH_LOG"; exit 2 ;;
esac

# Times in ticks of the precision; the run stops at the end of the window
window=""
if [ -n "${ACTIVITY_FILE:-}" ]; then
  from=$(awk -v t="$ACTIVITY_FROM_NS" -v s="$steps_per_ns" 'BEGIN { printf "%d", t * s + 0.5 }')
  to=$(awk -v t="$ACTIVITY_TO_NS" -v s="$steps_per_ns" 'BEGIN { printf "%d", t * s + 0.5 }')
  window="--activity $ACTIVITY_FILE --activity-scope $ACTIVITY_SCOPE --activity-from $from -timeout $to"
fi

# shellcheck disable=SC2086
poppy sim -f "$BENCH_FILELIST" --top "$BENCH_TOP" $timescale --threads 1 $window "$@" \
  > "$BENCH_LOG" 2>&1

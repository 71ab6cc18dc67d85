#!/bin/sh
# Usage: tests/power_window/run.sh
# The power measurement's window check, seen to fail: the bench's idle, quarter and workload
# runs at the period of design.json give windows of 2,000 cycles of 1.25 ns, which the check
# must pass against design.json and fail against design_900.json (1.111 ns).
# Environment: POWER_WINDOW_BUILD (build folder), BENCH_JOBS (compile threads), FLOW_HOME.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${POWER_WINDOW_BUILD:-$root/build/power_window}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
cd "$root" || exit 2
mkdir -p "$build" || exit 2

runs="idle quarter workload"
PERIOD_NS=$(python3 scripts/design_period.py design.json)
if [ -z "$PERIOD_NS" ]; then
  echo "FAIL power window test: no clock period in design.json"
  exit 2
fi
# shellcheck disable=SC2086
PERIOD_NS=$PERIOD_NS BENCH_BUILD=$build/bench BENCH_JOBS=${BENCH_JOBS:-4} sh tb/run.sh $runs > "$build/bench.txt" 2>&1
if [ $? -ne 0 ]; then
  cat "$build/bench.txt"
  echo "FAIL power window test: the bench runs failed"
  exit 1
fi
logs=""
for run in $runs; do
  logs="$logs $build/bench/run.$run.log"
done

# shellcheck disable=SC2086
python3 scripts/power_ratios.py --design design.json --check-window $logs > "$build/own_period.txt" 2>&1
own=$?
# shellcheck disable=SC2086
python3 scripts/power_ratios.py --design design_900.json --check-window $logs > "$build/other_period.txt" 2>&1
other=$?
cat "$build/own_period.txt" "$build/other_period.txt"

failed=0
if [ $own -ne 0 ]; then
  echo "FAIL: the check failed on windows of the design file's own period"
  failed=1
fi
lengths=$(grep -c 'the window lasts' "$build/other_period.txt")
if [ $other -ne 1 ] || [ "$lengths" -ne 3 ]; then
  echo "FAIL: the check did not fail on all 3 windows of another period (exit $other, $lengths windows)"
  failed=1
fi
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS power window test: windows of 1.25 ns pass against design.json and fail against design_900.json"

#!/bin/sh
# Usage: tb/run.sh [RUN ...]   (RUN is a test name, such as axi; default: every line of tb/runs.txt)
# Environment: BENCH_BUILD (build folder), BENCH_JOBS (compile threads), PERIOD_NS (clock period).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
jobs=${BENCH_JOBS:-4}
period=${PERIOD_NS:-1.25}
mkdir -p "$build"
cd "$root" || exit 2

# The kit's clock-gate cells get a behavioural model in the build folder only; sign-off takes
# its cell models from the Liberty.
cat > "$build/kit_cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
module ICGx4_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELLS

rtl=$(ls rtl/*.sv | grep -v '^rtl/cce_pkg.sv$')
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module gharial_cce_tb \
  --Mdir "$build/obj" -j "$jobs" -o bench -CFLAGS -O1 \
  rtl/cce_pkg.sv $rtl model/fakeram_256x128.sv "$build/kit_cells.sv" \
  model/cce_model_pkg.sv tb/cce_tb_pkg.sv tb/cce_tb_scoreboard.sv tb/gharial_cce_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$build/build.log"
  echo "bench build failed; see $build/build.log"
  exit 2
fi

failed=0
total=0
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+test=//; s/ +/,/g')
  if [ $# -gt 0 ]; then
    wanted=0
    for run in "$@"; do
      case "$args" in "+test=$run"|"+test=$run "*) wanted=1 ;; esac
    done
    [ $wanted -eq 0 ] && continue
  fi
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $args +period_ns=$period > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^ *$' | tail -n 1)
  if [ "$verdict" != "BENCH PASS" ] || [ $code -ne 0 ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
    verdict="FAIL ($(grep -m 1 -E 'ERROR|%Error|BENCH FAIL' "$log"))"
  else
    verdict="PASS"
  fi
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-34s %-6s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
done < tb/runs.txt
printf 'all runs: %.1f s, %d failed\n' "$total" "$failed"
[ $failed -eq 0 ]

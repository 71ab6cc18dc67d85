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

# Kit cells that the RTL instantiates get zero-delay models, made in the build folder from the
# kit's Liberty; sign-off brings its own models.
python3 - "$build/kit_cells.sv" rtl/*.sv <<'MODELS'
import os
import re
import sys
sys.path.insert(0, "scripts")
import cell_models
import design_files
cells = design_files.read_liberty(design_files.kit_liberty(os.environ["FLOW_HOME"] + "/platforms/asap7", "TT", with_macros=False))
used = set()
for path in sys.argv[2:]:
    used.update(re.findall(r"\b(\w+_ASAP7_75t_(?:L|R|SL|SRAM))\b", open(path).read()))
cell_models.write_models(cells, used & cells.keys(), sys.argv[1])
MODELS
if [ $? -ne 0 ]; then
  echo "kit cell models could not be made"
  exit 2
fi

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

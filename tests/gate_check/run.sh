#!/bin/sh
# Usage: tests/gate_check/run.sh [RUN ...]   (RUN is a test name, such as axi; default: every line of tb/runs.txt)
# The clock-gate check: builds the bench with the probes of this folder bound to the kit's
# clock-gate cells, and runs each bench run with +idle_tail=64, so that the bench holds the block
# idle for 64 cycles after the run has drained.
# Environment: GATE_BUILD (build folder), GATE_RTL (RTL folder, default rtl), BENCH_JOBS (compile
# threads), DESIGN_FILE (design file whose clock period the runs take, default design.json).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${GATE_BUILD:-$root/build/gate_check}
rtl_dir=${GATE_RTL:-rtl}
jobs=${BENCH_JOBS:-4}
design_file=${DESIGN_FILE:-design.json}
tail_cycles=64
here=tests/gate_check
mkdir -p "$build"
cd "$root" || exit 2
period=$(python3 scripts/design_period.py "$design_file")
precision=$(python3 scripts/design_period.py --precision "$design_file")
if [ -z "$period" ] || [ -z "$precision" ]; then
  echo "no clock period in $design_file"
  exit 2
fi
echo "clock period $period ns, from $design_file"
if [ ! -f "$rtl_dir/gharial_cce.sv" ]; then
  echo "no RTL in $rtl_dir"
  exit 2
fi

# Kit cells that the RTL instantiates get zero-delay models from the kit's Liberty, as in tb/run.sh.
python3 - "$build/kit_cells.sv" "$rtl_dir"/*.sv <<'MODELS'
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

# The time precision keeps half the period a whole number of steps: at 1 ps a period of
# 1.111 ns would run as 1.112 ns.
rtl=$(ls "$rtl_dir"/*.sv | grep -v "/cce_pkg.sv$")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --timescale "1ns/$precision" --x-initial unique --x-assign unique --top-module gharial_cce_tb \
  --Mdir "$build/obj" -j "$jobs" -o bench -CFLAGS -O1 \
  "$rtl_dir/cce_pkg.sv" $rtl model/fakeram_256x128.sv "$build/kit_cells.sv" \
  model/cce_model_pkg.sv tb/cce_tb_pkg.sv tb/cce_tb_scoreboard.sv tb/gharial_cce_tb.sv \
  $here/cce_gate_check_pkg.sv $here/cce_gate_probe.sv $here/cce_gate_judge.sv $here/cce_gate_bind.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$build/build.log"
  echo "gate check build failed; see $build/build.log"
  exit 2
fi

failed=0
runs=0
starts=0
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
  # the idle run has its own idle window besides the one after it drains
  windows=1
  case "$args" in "+test=idle"|"+test=idle "*) windows=2 ;; esac
  log="$build/run.$name.log"
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $args +idle_tail=$tail_cycles +gate_windows=$windows +period_ns=$period \
    > "$log" 2>&1
  code=$?
  runs=$((runs + 1))
  summary=$(grep '^gate check: .* judged' "$log" | sed 's/^gate check: //')
  run_starts=$(echo "$summary" | sed -n 's/.*, \([0-9]*\) cube root starts$/\1/p')
  starts=$((starts + ${run_starts:-0}))
  last=$(grep -v -E '^- ' "$log" | grep -v '^ *$' | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "GATE CHECK PASS" ] || ! grep -q '^BENCH PASS$' "$log" \
      || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
    verdict="FAIL ($(grep -m 1 -E 'ERROR|%Error|BENCH FAIL' "$log"))"
  else
    verdict="PASS"
  fi
  printf '%-34s %-6s %s\n' "$name" "$verdict" "${summary:-no summary}"
done < tb/runs.txt
if [ $runs -eq 0 ]; then
  echo "no run chosen"
  exit 2
fi
if [ $starts -eq 0 ]; then
  echo "FAIL: no run started the cube root, so its step gate was not judged"
  failed=$((failed + 1))
fi
printf 'gate check: %d runs, %d cube root starts, %d failed\n' "$runs" "$starts" "$failed"
[ $failed -eq 0 ]

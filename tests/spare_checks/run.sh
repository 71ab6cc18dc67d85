#!/bin/sh
# Usage: tests/spare_checks/run.sh
# The flop checks that leave the spare flops out, each on the layout as built and on a copy in
# which one spare flop is renamed out of the spare pattern, so that it stands as an ordinary flop
# in no chain and on no clock: the floorplan check (placed DEF), the check of the placed
# design (its database) and the cell mix (final netlist and DEF). The layout must pass
# each check and the copy must fail it, naming that flop.
# Environment: BUILD (layout folder, default build/flow), DESIGN_FILE (default design.json, whose
# functional SDC the placed design is checked with), PLATFORM_DIR, OPENROAD, PNR (the layout
# tool, which reads the flow's database), MEASURE_THREADS.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
build=${BUILD:-build/flow}
work=build/spare_checks
threads=${MEASURE_THREADS:-4}
openroad=${OPENROAD:-openroad}
spare=spare_00_00_dff
renamed=unchained_dff
here=tests/spare_checks
sdc=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"]["sdc"][0])' "${DESIGN_FILE:-design.json}")
if [ -z "$sdc" ]; then
  echo "FAIL spare checks: no functional SDC in ${DESIGN_FILE:-design.json}"
  exit 1
fi

for file in "$build/4_global_place.def" "$build/4_global_place.odb" "$build/gharial_cce.v" "$build/final.def"; do
  if [ ! -f "$file" ]; then
    echo "FAIL spare checks: $file is missing"
    exit 1
  fi
done
if [ -z "${PNR:-}" ] || [ -z "${PLATFORM_DIR:-}" ]; then
  echo "FAIL spare checks: PNR and PLATFORM_DIR must be set"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work/renamed/reports" "$work/built/reports"

# The renamed copies
for file in 4_global_place.def gharial_cce.v final.def; do
  sed -E "s/(^|[^A-Za-z0-9_])$spare([^A-Za-z0-9_]|\$)/\1$renamed\2/g" "$build/$file" > "$work/renamed/$file"
  if ! grep -q "$renamed" "$work/renamed/$file"; then
    echo "FAIL spare checks: $build/$file has no $spare"
    exit 1
  fi
done
PNR_TOOL_TCL= RESULTS_DIR="$work/renamed" REPORTS_DIR="$work/renamed/reports" \
  SOURCE_DB="$build/4_global_place.odb" SPARE="$spare" RENAMED="$renamed" \
  $PNR -threads "$threads" -no_splash -exit $here/rename.tcl > "$work/rename.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$work/renamed/4_global_place.odb" ]; then
  tail -5 "$work/rename.log"
  echo "FAIL spare checks: the renamed database could not be written"
  exit 1
fi
cp "$build/4_global_place.odb" "$work/built/"

failures=0
# expect NAME EXPECTED(pass|fail) LOG COMMAND...
expect() {
  name=$1
  expected=$2
  log=$3
  shift 3
  "$@" > "$log" 2>&1
  status=$?
  if [ "$expected" = pass ] && [ $status -eq 0 ]; then
    echo "ok: $name passes"
  elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q "$renamed" "$log"; then
    echo "ok: $name fails: $(grep -m1 "$renamed" "$log" | sed 's/^ *//')"
  else
    echo "FAIL: $name, $expected expected, exit $status (see $log)"
    failures=$((failures + 1))
  fi
}

floorplan() {
  DEF_FILE=$1 PLATFORM_DIR=$PLATFORM_DIR $openroad -threads "$threads" -no_splash -exit scripts/check_floorplan.tcl
}
placed() {
  PLATFORM_DIR=$PLATFORM_DIR RESULTS_DIR=$1 REPORTS_DIR=$1/reports SDC_FILE=$sdc \
    PNR_TOOL_TCL= $PNR -threads "$threads" -no_splash -exit flow/check_placed.tcl
}
cell_mix() {
  python3 scripts/cell_mix.py "$1/gharial_cce.v" --def "$1/final.def" --platform "$PLATFORM_DIR"
}

expect "floorplan check, layout" pass "$work/floorplan_built.log" floorplan "$build/4_global_place.def"
expect "floorplan check, renamed flop" fail "$work/floorplan_renamed.log" floorplan "$work/renamed/4_global_place.def"
expect "placed design, layout" pass "$work/placed_built.log" placed "$work/built"
expect "placed design, renamed flop" fail "$work/placed_renamed.log" placed "$work/renamed"
expect "cell mix, layout" pass "$work/cell_mix_built.log" cell_mix "$build"
expect "cell mix, renamed flop" fail "$work/cell_mix_renamed.log" cell_mix "$work/renamed"

if [ $failures -gt 0 ]; then
  echo "FAIL spare checks: $failures of 6 cases"
  exit 1
fi
echo "PASS spare checks: each check passes the layout and fails on a flop outside the spare pattern"
exit 0

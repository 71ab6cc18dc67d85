#!/bin/sh
# Usage: tests/spare_checks/run.sh
# The flop checks that leave the spare flops out, each on the layout as built and on a copy in
# which one spare flop is renamed out of the spare pattern, so that it stands as an ordinary flop
# in no chain and on no clock: the floorplan check (placed DEF), the check of the placed
# design (its database) and the cell mix (final netlist and DEF). The layout must pass
# each check and the copy must fail it, naming that flop.
# Then the same checks, the spare report, the reset simulation of the netlist and the ECO net
# check against a metal-only change file: on a copy in which one spare flop has its clock on
# the leaf net of u_csr.u_control_gate and its data on the D net of u_csr.core_ready, each check
# must pass with a change file that lists the flop and fail without one, naming the flop or
# the clock net. The spare report also fails on the layout with a change file that leaves a tie
# cell's output open while the layout keeps it on its tie net, and on a copy in which the groups
# of grid row 01 are renamed out of the spare pattern, which leaves the logic between grid rows
# 00 and 02 beyond the plan's distance.
# Environment: BUILD (layout folder, default build/flow), DESIGN_FILE (default design.json, whose
# functional SDC the placed design is checked with), PLATFORM_DIR, OPENROAD, PNR (the layout
# tool, which reads the flow's database), MEASURE_THREADS, FLOW_HOME.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
. tests/lib/judge.sh
build=${BUILD:-build/flow}
design_file=${DESIGN_FILE:-design.json}
work=build/spare_checks
threads=${MEASURE_THREADS:-4}
openroad=${OPENROAD:-openroad}
spare=spare_00_00_dff
renamed=unchained_dff
used=spare_07_07_dff
here=tests/spare_checks
sdc=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"]["sdc"][0])' "$design_file")
if [ -z "$sdc" ]; then
  echo "FAIL spare checks: no functional SDC in $design_file"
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
mkdir -p "$work/renamed/reports" "$work/built/reports" "$work/connected" "$work/unknown" "$work/swapped" "$work/thinned"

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

# The thinned copy, without the spare groups of grid row 01
sed -E "s/(^|[^A-Za-z0-9_])spare_([0-9][0-9])_01_/\1retired_\2_01_/g" "$build/final.def" > "$work/thinned/final.def"
if ! grep -q retired_ "$work/thinned/final.def"; then
  echo "FAIL spare checks: $build/final.def has no spare group in grid row 01"
  exit 1
fi

# The connected copies, with the nets found in the netlist by their pins
net_of() {
  python3 $here/connect_flop.py --net "$build/gharial_cce.v" "$1" "$2"
}
clock_net=$(net_of u_csr.u_control_gate.g_cell.u_cell GCLK) &&
  data_net=$(net_of 'u_csr.core_ready$_DFF_P_' D) &&
  unknown_net=$(net_of 'u_lane0.u_cubic.ahead_s4$_DFF_P_' QN)
if [ $? -ne 0 ]; then
  echo "FAIL spare checks: the nets of the connected copy are not in $build/gharial_cce.v"
  exit 1
fi
for file in 4_global_place.def gharial_cce.v final.def; do
  if ! python3 $here/connect_flop.py $used "$clock_net" "$data_net" "$build/$file" "$work/connected/$file"; then
    echo "FAIL spare checks: the connected copy of $build/$file could not be written"
    exit 1
  fi
done
# The data of this copy comes from a pipeline register without a reset
if ! python3 $here/connect_flop.py $used "$clock_net" "$unknown_net" "$build/gharial_cce.v" "$work/unknown/gharial_cce.v"; then
  echo "FAIL spare checks: the copy with unknown data could not be written"
  exit 1
fi
# This copy has the flop's clock and data swapped, so the data net reaches a clock pin
if ! python3 $here/connect_flop.py $used "$data_net" "$clock_net" "$build/final.def" "$work/swapped/final.def"; then
  echo "FAIL spare checks: the copy with clock and data swapped could not be written"
  exit 1
fi

# Change files: the connected flop listed with its clock net declared, the same without the
# clock line, the same with a clock net that the change does not touch, and the copy with
# unknown data
{
  echo "clock $clock_net the spare flop joins the leaf of u_csr.u_control_gate"
  echo "connect $used CLK $clock_net"
  echo "connect $used D $data_net"
} > "$work/listed.change"
grep -v '^clock' "$work/listed.change" > "$work/undeclared.change"
{
  cat "$work/listed.change"
  echo "clock u_csr.clock_not_changed a net that the change does not touch"
} > "$work/untouched.change"
{
  echo "connect $used CLK $clock_net"
  echo "connect $used D $unknown_net"
} > "$work/unknown.change"
# A tie cell that the change would leave with its output open, on the layout where it still
# drives its group's tie net
echo "open ${used%_dff}_tiehi H" > "$work/tie_open.change"

# The nets that routing the connected copy would change, and the figure of a sign-off run that
# found the same number rerouted
{
  echo "$clock_net"
  echo "$data_net"
  echo "${used%_dff}_lo"
} > "$work/connected/routed_nets.txt"
: > "$work/connected/removed_nets.txt"
echo '{"checks": {"frozen": {"figures": {"nets_rerouted": 3}}}}' > "$work/connected/report.json"

failures=0
cases=0
# expect NAME EXPECTED(pass|fail) PATTERN LOG COMMAND...: the log must hold a line that matches
# PATTERN (none when empty), which names the flop or net of the case
expect() {
  name=$1
  expected=$2
  pattern=$3
  log=$4
  shift 4
  cases=$((cases + 1))
  "$@" > "$log" 2>&1
  judge "$name" "$expected" "$pattern" $? "$log"
}

# Each check takes its change file from ECO_CHANGE, empty for none
floorplan() {
  ECO_CHANGE=$2 DEF_FILE=$1 PLATFORM_DIR=$PLATFORM_DIR $openroad -threads "$threads" -no_splash -exit scripts/check_floorplan.tcl
}
placed() {
  PLATFORM_DIR=$PLATFORM_DIR RESULTS_DIR=$1 REPORTS_DIR=$1/reports SDC_FILE=$sdc \
    PNR_TOOL_TCL= $PNR -threads "$threads" -no_splash -exit flow/check_placed.tcl
}
cell_mix() {
  ECO_CHANGE=$2 python3 scripts/cell_mix.py "$1/gharial_cce.v" --def "$1/final.def" --platform "$PLATFORM_DIR"
}
spare_report() {
  ECO_CHANGE=$2 DEF_FILE=$1/final.def PLATFORM_DIR=$PLATFORM_DIR \
    $openroad -threads "$threads" -no_splash -exit scripts/spare_report.tcl
}
reset_x() {
  ECO_CHANGE=$2 DESIGN_FILE=$design_file VERIF_BUILD=$work/verif_$3 scripts/reset_x/run.sh "$1/gharial_cce.v"
}
eco_nets() {
  ECO_CHANGE=$1 python3 scripts/eco_nets.py "$work/connected/report.json" "$work/connected/routed_nets.txt" \
    "$work/connected/removed_nets.txt" --base-def "$build/final.def" --eco-def "$work/$2/final.def"
}

expect "floorplan check, layout" pass "" "$work/floorplan_built.log" floorplan "$build/4_global_place.def" ""
expect "floorplan check, renamed flop" fail $renamed "$work/floorplan_renamed.log" floorplan "$work/renamed/4_global_place.def" ""
expect "placed design, layout" pass "" "$work/placed_built.log" placed "$work/built"
expect "placed design, renamed flop" fail $renamed "$work/placed_renamed.log" placed "$work/renamed"
expect "cell mix, layout" pass "" "$work/cell_mix_built.log" cell_mix "$build" ""
expect "cell mix, renamed flop" fail $renamed "$work/cell_mix_renamed.log" cell_mix "$work/renamed" ""

expect "floorplan check, connected flop, no change file" fail $used "$work/floorplan_connected.log" \
  floorplan "$work/connected/4_global_place.def" ""
expect "floorplan check, connected flop listed" pass "flop $used is used" "$work/floorplan_listed.log" \
  floorplan "$work/connected/4_global_place.def" "$work/listed.change"
expect "cell mix, connected flop, no change file" fail $used "$work/cell_mix_connected.log" cell_mix "$work/connected" ""
expect "cell mix, connected flop listed" pass "flops_spare_used_gated 1" "$work/cell_mix_listed.log" cell_mix "$work/connected" "$work/listed.change"
expect "spare report, layout" pass "" "$work/spare_report_built.log" spare_report "$build" ""
expect "spare report, connected flop, no change file" fail $used "$work/spare_report_connected.log" \
  spare_report "$work/connected" ""
expect "spare report, connected flop listed" pass "used $used: CLK $clock_net" "$work/spare_report_listed.log" \
  spare_report "$work/connected" "$work/listed.change"
expect "spare report, tie output listed open but connected" fail "${used%_dff}_tiehi/H is not open" \
  "$work/spare_report_tie_open.log" spare_report "$build" "$work/tie_open.change"
expect "spare report, grid row 01 renamed out of the pattern" fail "farther than 16.0 um from a spare group" \
  "$work/spare_report_thinned.log" spare_report "$work/thinned" ""
expect "reset simulation, connected flop listed" pass "used spare flops observed: 1" "$work/reset_x_listed.log" \
  reset_x "$work/connected" "$work/listed.change" listed
expect "reset simulation, connected flop, no change file" fail $used "$work/reset_x_connected.log" \
  reset_x "$work/connected" "" connected
expect "reset simulation, listed flop with unknown data" fail "used spare flop $used unknown" "$work/reset_x_unknown.log" \
  reset_x "$work/unknown" "$work/unknown.change" unknown
expect "ECO nets, clock net declared" pass "declared clock net $clock_net" "$work/eco_nets_listed.log" \
  eco_nets "$work/listed.change" connected
expect "ECO nets, clock net not declared" fail "does not declare: $clock_net" "$work/eco_nets_undeclared.log" \
  eco_nets "$work/undeclared.change" connected
expect "ECO nets, declared clock net not touched" fail "did not touch: u_csr.clock_not_changed" "$work/eco_nets_untouched.log" \
  eco_nets "$work/untouched.change" connected
expect "ECO nets, data net on the flop's clock pin" fail "does not declare: $data_net" "$work/eco_nets_swapped.log" \
  eco_nets "$work/listed.change" swapped

if [ $failures -gt 0 ]; then
  echo "FAIL spare checks: $failures of $cases cases"
  exit 1
fi
echo "PASS spare checks: each check passes the layout and fails on a flop outside the spare pattern;" \
  "each passes a connected spare flop that the change file lists and fails on one that it does not"
exit 0

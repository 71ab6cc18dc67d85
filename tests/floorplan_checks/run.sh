#!/bin/sh
# Usage: tests/floorplan_checks/run.sh
# The floorplan check (scripts/check_floorplan.tcl) on a part's first placement, which it must
# pass, and on copies of that DEF, of the part's settings and of its pin order with one fault
# each, which it must fail, naming the fault: a pin moved to the edge of another group, a pin
# on another layer, clk moved along its edge, an SRAM turned R90 (and R0 where the part does
# not allow it), a pin channel 1 um under channel_min, a horizontal channel between the banks
# 1 um under bank_channel (where the part has one), an SRAM whose pins face away from its pin
# channel, a soft blockage taken out, a row half a site off the grid, settings of the other
# aspect ratio, of another edge for the ACK group and of MX alone for the SRAMs, a pin order
# that the settings do not name, and a settings file that is missing.
# Environment: BUILD (layout folder, default build/flow), FLOW_GRADE_SETTINGS (the part's
# settings over flow/settings.tcl, none for the 800 MHz part), PIN_ORDER (default
# flow/pin_order.txt), PLATFORM_DIR, OPENROAD, MEASURE_THREADS.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
. tests/lib/judge.sh
build=${BUILD:-build/flow}
grade_settings=${FLOW_GRADE_SETTINGS:-}
pin_order=${PIN_ORDER:-flow/pin_order.txt}
work=build/floorplan_checks/$(basename "$build")
threads=${MEASURE_THREADS:-4}
openroad=${OPENROAD:-openroad}
here=tests/floorplan_checks
def=$build/4_global_place.def

for file in "$def" flow/settings.tcl "$pin_order" ${grade_settings:+"$grade_settings"}; do
  if [ ! -f "$file" ]; then
    echo "FAIL floorplan checks: $file is missing"
    exit 1
  fi
done
if [ -z "${PLATFORM_DIR:-}" ]; then
  echo "FAIL floorplan checks: PLATFORM_DIR must be set"
  exit 1
fi
sram_lef=$PLATFORM_DIR/lef/fakeram_256x128.lef
rm -rf "$work"
mkdir -p "$work"

# A variable of the part's settings, empty when they do not set it
setting() {
  tclsh <<EOF
source flow/settings.tcl
if {"$grade_settings" ne ""} { source "$grade_settings" }
if {[info exists $1]} { puts [set $1] }
EOF
}
channel_min=$(setting channel_min)
bank_channel=$(setting bank_channel)
orientations=$(setting sram_orientations)
if [ -z "$channel_min" ]; then
  echo "FAIL floorplan checks: the settings name no channel_min"
  exit 1
fi

# The copies of the DEF
alter() {
  copy=$1
  shift
  if ! python3 $here/alter_def.py "$def" "$work/$copy.def" --sram-lef "$sram_lef" "$@"; then
    echo "FAIL floorplan checks: the copy $copy could not be written"
    exit 1
  fi
}
state_sram=$(grep -o -m1 'u_lane0\.u_state_ram0\.[^ ]*' "$def")
state_orient=$(grep -m1 "^ *- $state_sram " "$def" | sed -E 's/.*\) ([A-Z]+) ;.*/\1/')
if [ -z "$state_sram" ] || [ -z "$state_orient" ]; then
  echo "FAIL floorplan checks: $def has no state SRAM of lane 0 bank 0"
  exit 1
fi
alter pin_edge --pin-to ack_valid upd_valid
alter pin_layer --other-layer clk
alter clk_moved --slide-pin clk 0.2
alter turned_r90 --orient "$state_sram" W
alter turned_r0 --orient "$state_sram" N
alter pin_channel --pin-channel 0 0 "$(awk -v width="$channel_min" 'BEGIN { print width - 1 }')"
if [ -n "$bank_channel" ]; then
  alter bank_channel --bank-channel 0 "$(awk -v height="$bank_channel" 'BEGIN { print height - 1 }')"
fi
alter pins_away --orient "$state_sram" "$([ "$state_orient" = S ] && echo FS || echo S)"
alter no_blockage --drop-blockage 0
alter row_off_grid --shift-row ROW_0 27

# The copies of the settings, read after flow/settings.tcl in place of the part's own
settings_copy() {
  { [ -n "$grade_settings" ] && cat "$grade_settings"; echo "$2"; } > "$work/$1.tcl"
}
settings_copy aspect 'set aspect_ratio [expr {1.0 / $aspect_ratio}]'
settings_copy ack_edge 'set pin_edges {ack north upd north axi north clock north}'
settings_copy mx_only 'set sram_orientations {MX}'
cp "$pin_order" "$work/pin_order_copy.txt"

failures=0
cases=0
# expect NAME EXPECTED(pass|fail) PATTERN LOG DEF SETTINGS PIN_ORDER: the log must hold a line
# that matches PATTERN, which names the fault of the case
expect() {
  name=$1
  expected=$2
  pattern=$3
  log=$work/$4.log
  cases=$((cases + 1))
  DEF_FILE=$5 FLOW_GRADE_SETTINGS=$6 PIN_ORDER_FILE=$7 PLATFORM_DIR=$PLATFORM_DIR \
    $openroad -threads "$threads" -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1
  judge "$name" "$expected" "$pattern" $? "$log"
}
# A case on a copy of the DEF, with the part's settings and pin order
on_copy() {
  expect "$1" fail "$2" "$3" "$work/$3.def" "$grade_settings" "$pin_order"
}

expect "layout as placed" pass "^PASS floorplan" placed "$def" "$grade_settings" "$pin_order"
on_copy "ack_valid on the edge of the update pins" "pin ack_valid is on the" pin_edge
on_copy "clk on another layer" "pin clk on the [a-z]* edge is on M" pin_layer
on_copy "clk moved along its edge by a fifth of it" "^  clk lies" clk_moved
on_copy "state SRAM of lane 0 bank 0 turned R90" "is placed R90" turned_r90
case " $orientations " in
  *" R0 "*|"  ")
    echo "note: R0 is allowed for this part, so no SRAM is turned R0" ;;
  *)
    on_copy "state SRAM of lane 0 bank 0 turned R0" "is placed R0" turned_r0 ;;
esac
on_copy "pin channel of lane 0 bank 0 1 um under channel_min" "pin channel of lane 0 bank 0 is" pin_channel
if [ -n "$bank_channel" ]; then
  on_copy "horizontal channel of lane 0 1 um under bank_channel" "horizontal channel of lane 0 is" bank_channel
else
  echo "note: the settings name no bank_channel, so no horizontal channel is narrowed"
fi
on_copy "state SRAM of lane 0 bank 0 with its pins away from its channel" "has its pins on the" pins_away
on_copy "first soft blockage taken out" "under soft placement blockages" no_blockage
on_copy "ROW_0 half a site east" "off the site grid" row_off_grid
expect "settings of the other aspect ratio" fail "^  outline .* target" aspect "$def" "$work/aspect.tcl" "$pin_order"
expect "settings with the ACK group on the north edge" fail "pin order puts ack_valid on the" ack_edge \
  "$def" "$work/ack_edge.tcl" "$pin_order"
expect "settings with SRAMs in MX alone" fail "is placed R180" mx_only "$def" "$work/mx_only.tcl" "$pin_order"
expect "a pin order that the settings do not name" fail "names the pin order" pin_order_copy \
  "$def" "$grade_settings" "$work/pin_order_copy.txt"
expect "a part's settings file that is missing" fail "could not run" missing_settings \
  "$def" "$work/missing.tcl" "$pin_order"

if [ $failures -gt 0 ]; then
  echo "FAIL floorplan checks: $failures of $cases cases"
  exit 1
fi
echo "PASS floorplan checks: the check passes the layout and fails each of $((cases - 1)) faults, naming it"
exit 0

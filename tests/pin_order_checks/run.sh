#!/bin/sh
# Usage: tests/pin_order_checks/run.sh
# The pin-order check on the part's LEF abstract and its own integration notes must pass, and
# must fail on a copy of the LEF with clk and its neighbour on the edge exchanged, on a copy of
# the pin order that lists clk twice, on the notes of the other floorplan, and when the part's
# notes publish another pin order file than the part's.
# Environment: LEF_FILE, PIN_ORDER_DOC (the part's integration notes), PIN_ORDER (the part's
# pin order file), WORK (scratch folder, default build/pin_order_checks).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
. tests/lib/judge.sh
work=${WORK:-build/pin_order_checks}
here=tests/pin_order_checks
pin=clk

for variable in LEF_FILE PIN_ORDER_DOC PIN_ORDER; do
  eval value=\${$variable:-}
  if [ -z "$value" ] || [ ! -f "$value" ]; then
    echo "FAIL pin order checks: $variable is unset or names no file"
    exit 1
  fi
done
other_doc=""
for doc in doc/integration.rst doc/integration_tall.rst; do
  if [ "$doc" != "$PIN_ORDER_DOC" ]; then
    other_doc=$doc
  fi
done
other_order=""
for order in flow/pin_order.txt flow/pin_order_tall.txt; do
  if [ "$order" != "$PIN_ORDER" ]; then
    other_order=$order
  fi
done
rm -rf "$work"
mkdir -p "$work/doc" "$work/flow"

# The LEF copy: clk and the next port of its edge in the pin order exchange places
neighbour=$(awk -v pin="$pin" '
  /^[ \t]*(#|$)/ { next }
  { count++; edge[count] = $1; name[count] = $2; if ($2 == pin) at = count }
  END {
    if (at && edge[at + 1] == edge[at]) print name[at + 1]
    else if (at > 1 && edge[at - 1] == edge[at]) print name[at - 1]
  }' "$PIN_ORDER")
if [ -z "$neighbour" ]; then
  echo "FAIL pin order checks: $PIN_ORDER has no $pin with a neighbour on its edge"
  exit 1
fi
if ! python3 $here/swap_pins.py "$LEF_FILE" "$work/swapped.lef" "$pin" "$neighbour"; then
  echo "FAIL pin order checks: the copy of $LEF_FILE could not be written"
  exit 1
fi

# The document copy, whose pin order lists clk a second time under its first listing
cp "$PIN_ORDER_DOC" "$work/doc/"
awk -v pin="$pin" '{ print } $2 == pin { print }' "$PIN_ORDER" > "$work/flow/$(basename "$PIN_ORDER")"
doubled_doc=$work/doc/$(basename "$PIN_ORDER_DOC")
doubled_order=$work/flow/$(basename "$PIN_ORDER")

failures=0
cases=0
# expect NAME EXPECTED(pass|fail) PATTERN COMMAND...: the output must hold a line that matches PATTERN
expect() {
  name=$1
  expected=$2
  pattern=$3
  shift 3
  cases=$((cases + 1))
  log=$work/case_$cases.log
  "$@" > "$log" 2>&1
  judge "$name" "$expected" "$pattern" $? "$log"
}
check() {
  python3 scripts/check_pin_order.py "$@"
}

expect "layout, own notes" pass "^PASS pin order" check "$LEF_FILE" "$PIN_ORDER_DOC" --pin-order "$PIN_ORDER"
expect "$pin and $neighbour exchanged" fail "stated $pin" check "$work/swapped.lef" "$PIN_ORDER_DOC" --pin-order "$PIN_ORDER"
expect "$pin listed twice" fail "$pin is listed twice" check "$LEF_FILE" "$doubled_doc" --pin-order "$doubled_order"
if [ -n "$other_doc" ] && [ -f "$other_doc" ]; then
  expect "layout, notes of the other floorplan" fail "^FAIL pin order" check "$LEF_FILE" "$other_doc" --pin-order "$other_order"
fi
expect "own notes, other pin order file" fail "not the part's $other_order" check "$LEF_FILE" "$PIN_ORDER_DOC" --pin-order "$other_order"

if [ $failures -gt 0 ]; then
  echo "FAIL pin order checks: $failures of $cases cases"
  exit 1
fi
echo "PASS pin order checks: the layout passes against its own notes, and each wrong input fails ($cases cases)"
exit 0

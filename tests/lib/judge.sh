# Judgment of one case of a check's own test, sourced by the tests' runners
# (tests/spare_checks, tests/floorplan_checks, tests/pin_order_checks).
# judge NAME EXPECTED PATTERN STATUS LOG: the case ran the check with its output in LOG and
# ended with STATUS; EXPECTED is pass or fail, and PATTERN a line that LOG must hold (empty: no
# line is asked for). Prints "ok: ..." or "FAIL: ..." and counts the failures in $failures.
judge() {
  judged_name=$1
  judged_expected=$2
  judged_pattern=$3
  judged_status=$4
  judged_log=$5
  if [ -n "$judged_pattern" ] && ! grep -q -- "$judged_pattern" "$judged_log"; then
    echo "FAIL: $judged_name, exit $judged_status, no line matches '$judged_pattern' (see $judged_log)"
    failures=$((failures + 1))
  elif [ "$judged_expected" = pass ] && [ "$judged_status" -eq 0 ]; then
    echo "ok: $judged_name passes${judged_pattern:+: $(grep -m1 -- "$judged_pattern" "$judged_log" | sed 's/^ *//')}"
  elif [ "$judged_expected" = fail ] && [ "$judged_status" -ne 0 ]; then
    echo "ok: $judged_name fails: $(grep -v '^\[' "$judged_log" | grep -m1 -- "$judged_pattern" | sed 's/^ *//')"
  else
    echo "FAIL: $judged_name, $judged_expected expected, exit $judged_status (see $judged_log)"
    failures=$((failures + 1))
  fi
}

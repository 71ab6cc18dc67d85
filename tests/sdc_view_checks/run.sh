#!/bin/sh
# Usage: tests/sdc_view_checks/run.sh
# The SDC view check (scripts/check_sdc_view.py) on a committed functional view and its own
# constraints must pass, and must fail on that view against another part's constraints and on
# copies of it with one fault each: another clock period, another control clock, one scan port's
# budget changed, one port's budget missing, one budget counted from the clock edge, another
# reset bound, a port that the block does not have, a command that the check does not read, and
# a missing file.
# Environment: VIEW (default views/gharial_cce_func.sdc), CONSTRAINTS (its constraints, default
# constraints/gharial_cce_func.sdc), OTHER_CONSTRAINTS (another part's, default
# constraints/gharial_cce_900_func.sdc), LEF_FILE (default views/gharial_cce.lef), WORK (scratch
# folder, default build/sdc_view_checks).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
. tests/lib/judge.sh
view=${VIEW:-views/gharial_cce_func.sdc}
constraints=${CONSTRAINTS:-constraints/gharial_cce_func.sdc}
other=${OTHER_CONSTRAINTS:-constraints/gharial_cce_900_func.sdc}
lef=${LEF_FILE:-views/gharial_cce.lef}
work=${WORK:-build/sdc_view_checks}

for file in "$view" "$constraints" "$other" "$lef"; do
  if [ ! -f "$file" ]; then
    echo "FAIL sdc view checks: $file is missing"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# copy NAME SED_SCRIPT: a copy of the view edited by one sed script, which must change it
copy() {
  sed -e "$2" "$view" > "$work/$1.sdc"
  if cmp -s "$view" "$work/$1.sdc"; then
    echo "FAIL sdc view checks: the edit '$2' leaves $view as it is"
    exit 1
  fi
}
copy period 's/^create_clock -name clk -period [0-9.]*/create_clock -name clk -period 1111.0000/'
copy edges 's/-edges {1 2 5}/-edges {1 3 5}/'
copy scan_budget '/^set_input_delay [0-9.]* .* -max .*\[get_ports {scan_in\[3\]}\]$/s/^set_input_delay [0-9.]*/set_input_delay 444.4000/'
copy missing '/^set_output_delay [0-9.]* .* -max .*\[get_ports {ack_ready}\]$/d'
copy from_edge '/^set_input_delay [0-9.]* .* -max .*\[get_ports {upd_ready}\]$/s/ -reference_pin \[get_pins {[^}]*}\]//'
copy reset_bound '/^set_max_delay/,/\]\] [0-9.]*$/s/\]\] [0-9.]*$/]] 1111.0000/'
copy no_port 's/\[get_ports {scan_out\[15\]}\]$/[get_ports {scan_out[16]}]/'
copy unread '$ a set_multicycle_path 2 -setup -from [get_ports {rst_n}]'

failures=0
cases=0
# expect NAME EXPECTED(pass|fail) PATTERN VIEW CONSTRAINTS: the output must hold a line that matches PATTERN
expect() {
  cases=$((cases + 1))
  log=$work/case_$cases.log
  python3 scripts/check_sdc_view.py --view "$4" --constraints "$5" --lef "$lef" > "$log" 2>&1
  judge "$1" "$2" "$3" $? "$log"
}

expect "view and its constraints" pass "^PASS sdc-view" "$view" "$constraints"
expect "view against another part's constraints" fail "clock period, clk: constraints 1111, view 1250" "$view" "$other"
expect "another clock period" fail "clock period, clk: constraints 1250, view 1111" "$work/period.sdc" "$constraints"
expect "another control clock" fail "generated clock, ctl_clk" "$work/edges.sdc" "$constraints"
expect "one scan port's budget" fail "input delay max, clock clk, 1 port (scan_in\[3\]): constraints 625 " "$work/scan_budget.sdc" "$constraints"
expect "one port's budget missing" fail "output delay max, clock clk, 1 port (ack_ready): constraints 650 from the mean clock arrival, view not set" "$work/missing.sdc" "$constraints"
expect "a budget from the clock edge" fail "1 port (upd_ready): constraints 560 from the mean clock arrival, view 560 from the clock edge" "$work/from_edge.sdc" "$constraints"
expect "another reset bound" fail "max delay, 2 ports (ctl_rst_n, rst_n): constraints 1250" "$work/reset_bound.sdc" "$constraints"
expect "a port the block does not have" fail "'scan_out\[16\]' matches no port" "$work/no_port.sdc" "$constraints"
expect "a command the check does not read" fail "could not be read: invalid command name \"set_multicycle_path\"" "$work/unread.sdc" "$constraints"
expect "a missing view" fail "no such file" "$work/absent.sdc" "$constraints"

if [ $failures -gt 0 ]; then
  echo "FAIL sdc view checks: $failures of $cases cases"
  exit 1
fi
echo "PASS sdc view checks: the view passes against its own constraints, and each wrong input fails ($cases cases)"
exit 0

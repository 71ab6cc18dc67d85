#!/bin/sh
# Usage: scripts/reset_x/run.sh [NETLIST.v] [+joint_cycles=N] [+core_cycles=N] [+control_cycles=N]
# Without a netlist it runs the RTL of the design file, and either way at its clock period.
# Environment: DESIGN_FILE (default design.json), VERIF_BUILD (build folder), VERIF_THREADS
# (simulation threads), FLOW_HOME; ECO_CHANGE, the change file of a metal-only ECO netlist,
# whose used spare flops must be known from the release of the resets on, as every control
# output must; RESET_FLOPS, flops (RTL register names, or instances of a netlist, separated
# by spaces) that must be known from then on too. Unused spare flops are not observed.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/reset_x
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${VERIF_THREADS:-3}
design_file=${DESIGN_FILE:-design.json}
cd "$root" || exit 2
period=$(python3 scripts/design_period.py "$design_file")
if [ -z "$period" ]; then
  echo "RESET X FAIL: no clock period in $design_file"
  exit 2
fi

netlist=
case "${1:-}" in
  +*|"") ;;
  *) netlist=$1; shift ;;
esac
if [ -n "$netlist" ] && [ ! -f "$netlist" ]; then
  echo "RESET X FAIL: no netlist $netlist"
  exit 2
fi
if [ -n "$netlist" ]; then
  build=${VERIF_BUILD:-$root/build/verif}/reset_x_$(basename "${netlist%.*}")
else
  build=${VERIF_BUILD:-$root/build/verif}/reset_x_rtl
fi
rm -rf "$build"
mkdir -p "$build/cells"

# Used spare flops, observed at their outputs; a netlist with a spare flop off its tie net
# that the change file does not list fails here
used_flops=
if [ -n "$netlist" ]; then
  if ! used_flops=$(python3 scripts/eco_change.py used-flops "$netlist" "${ECO_CHANGE:-}"); then
    echo "RESET X FAIL: the used spare flops of the netlist do not match the change file"
    exit 1
  fi
fi

# Named flops, such as a register that no control output shows while no event comes in: in
# a netlist the flop found for each name, at its QN; in the RTL the register itself
# (no globbing of names such as value[3] until the bench's list is written)
named_flops=
set -f
if [ -n "${RESET_FLOPS:-}" ]; then
  if [ -z "$netlist" ]; then
    named_flops=$RESET_FLOPS
  # shellcheck disable=SC2086
  elif ! named_flops=$(python3 "$here/named_flops.py" "$netlist" $RESET_FLOPS); then
    echo "RESET X FAIL: the named flops are not flops of the netlist"
    exit 1
  fi
fi
spares=0
for flop in $used_flops; do
  spares=$((spares + 1))
done

count=0
{
  echo "// Used spare flops and named flops of the design under test"
  echo "module gharial_cce_reset_x_used_flops ("
  echo "  output int count,"
  echo "  output logic [15:0] values"
  echo ");"
  echo "  function automatic string name(input int index);"
  echo "    case (index)"
  for flop in $used_flops $named_flops; do
    echo "      $count: return \"$flop\";"
    count=$((count + 1))
  done
  echo "      default: return \"\";"
  echo "    endcase"
  echo "  endfunction"
  echo "  function automatic string kind(input int index);"
  echo "    return index < $spares ? \"used spare flop\" : \"named flop\";"
  echo "  endfunction"
  count=0
  for flop in $used_flops $named_flops; do
    if [ -n "$netlist" ]; then
      printf '  assign values[%d] = gharial_cce_reset_x_tb.dut.\\%s .QN;\n' "$count" "$flop"
    else
      printf '  assign values[%d] = gharial_cce_reset_x_tb.dut.%s;\n' "$count" "$flop"
    fi
    count=$((count + 1))
  done
  if [ $count -lt 16 ]; then
    echo "  assign values[15:$count] = '0;"
  fi
  echo "  assign count = $count;"
  echo "endmodule"
} > "$build/used_flops.sv"
if [ $count -gt 16 ]; then
  echo "RESET X FAIL: $count used spare and named flops, the bench observes at most 16"
  exit 1
fi
if [ -n "$used_flops" ]; then
  echo "used spare flops:" $used_flops
fi
if [ -n "$named_flops" ]; then
  echo "named flops:" $named_flops
fi
set +f

# The kit's cell models carry RVT names only, so each Vt gets a renamed copy
stdcell=$flow_home/platforms/asap7/verilog/stdcell
if [ ! -d "$stdcell" ]; then
  echo "RESET X FAIL: no cell models in $stdcell"
  exit 2
fi
for file in "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v"; do
  for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$build/cells/$(basename "$file" .v)_$vt.v"
  done
done

{
  if [ -n "$netlist" ]; then
    realpath "$netlist"
  else
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file" |
      while read -r file; do realpath "$file"; done
  fi
  realpath model/fakeram_256x128.sv
  ls "$build"/cells/*.v
  realpath "$build/used_flops.sv"
  echo "$here/gharial_cce_reset_x_tb.sv"
} > "$build/files.f"

kind=rtl
if [ -n "$netlist" ]; then
  kind=netlist
fi

tools/simulate.sh "$build/files.f" gharial_cce_reset_x_tb "$threads" "$kind" +period_ns="$period" "$@" \
  > "$build/sim.log" 2>&1
code=$?
grep -E '^(ERROR|clock period|control outputs|used spare flops|named flops|reset lengths|RESET X)|ready after release' "$build/sim.log"
if [ $code -ne 0 ] || ! grep -q '^RESET X PASS' "$build/sim.log"; then
  grep -q '^RESET X' "$build/sim.log" || tail -n 5 "$build/sim.log"
  echo "RESET X FAIL (exit $code; log $build/sim.log)"
  exit 1
fi
echo "RESET X PASS ($build/sim.log)"

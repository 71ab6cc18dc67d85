#!/bin/sh
# Usage: scripts/scan_shift/run.sh NETLIST.v|LAYOUT.def
# Environment: VERIF_BUILD (build folder), VERIF_THREADS (simulation threads), FLOW_HOME,
# PLATFORM_DIR; SCAN_FLOPS, flops (instance or RTL register names, separated by spaces) that
# must each be on a chain, loaded by shifting and seen at scan_out.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/scan_shift
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=${PLATFORM_DIR:-$flow_home/platforms/asap7}
threads=${VERIF_THREADS:-3}
cd "$root" || exit 2

input=${1:-}
if [ -z "$input" ] || [ ! -f "$input" ]; then
  echo "SCAN SHIFT FAIL: no netlist or DEF '$input'"
  exit 2
fi
name=$(basename "${input%.*}")
build=${VERIF_BUILD:-$root/build/verif}/scan_shift_$name
rm -rf "$build"
mkdir -p "$build/cells"

# A placed DEF is written out as a netlist first
netlist=$(realpath "$input")
case "$input" in
  *.def)
    netlist=$build/$name.v
    {
      echo "read_lef $platform/lef/asap7_tech_1x_201209.lef"
      for vt in L R SL; do
        echo "read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
      done
      echo "read_lef $platform/lef/fakeram_256x128.lef"
      echo "read_def $(realpath "$input")"
      echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist"
    } > "$build/write_netlist.tcl"
    if ! openroad -no_splash -threads 1 -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
        || [ ! -s "$netlist" ]; then
      tail -n 5 "$build/write_netlist.log"
      echo "SCAN SHIFT FAIL: no netlist written from $input"
      exit 1
    fi
    ;;
esac

# No globbing of names such as value[3]
named=
set -f
for flop in ${SCAN_FLOPS:-}; do
  named="$named --flop $flop"
done
# shellcheck disable=SC2086
if ! python3 "$here/trace_chains.py" "$netlist" "$build/chains.txt" $named --flops-output "$build/flops.txt" \
    > "$build/trace.log" 2>&1; then
  cat "$build/trace.log"
  echo "SCAN SHIFT FAIL: the chains of $input do not trace"
  exit 1
fi
set +f
cat "$build/trace.log"

# Named flops, observed at QN by hierarchical reference
count=0
{
  echo "// Named flops of the netlist under test, in the order of the flop file"
  echo "module gharial_cce_scan_shift_named_flops ("
  echo "  output int count,"
  echo "  output logic [15:0] states"
  echo ");"
  echo "  function automatic string name(input int index);"
  echo "    case (index)"
  while read -r chain position parity instance; do
    printf '      %d: return "%s";\n' "$count" "$instance"
    count=$((count + 1))
  done < "$build/flops.txt"
  echo "      default: return \"\";"
  echo "    endcase"
  echo "  endfunction"
  count=0
  while read -r chain position parity instance; do
    printf '  assign states[%d] = ~gharial_cce_scan_shift_tb.dut.\\%s .QN;\n' "$count" "$instance"
    count=$((count + 1))
  done < "$build/flops.txt"
  if [ $count -lt 16 ]; then
    echo "  assign states[15:$count] = '0;"
  fi
  echo "  assign count = $count;"
  echo "endmodule"
} > "$build/named_flops.sv"
if [ $count -gt 16 ]; then
  echo "SCAN SHIFT FAIL: $count named flops, the bench observes at most 16"
  exit 1
fi

# The kit's cell models carry RVT names only, so each Vt gets a renamed copy
stdcell=$flow_home/platforms/asap7/verilog/stdcell
if [ ! -d "$stdcell" ]; then
  echo "SCAN SHIFT FAIL: no cell models in $stdcell"
  exit 2
fi
for file in "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v"; do
  for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$build/cells/$(basename "$file" .v)_$vt.v"
  done
done

{
  echo "$netlist"
  realpath model/fakeram_256x128.sv
  ls "$build"/cells/*.v
  echo "$build/named_flops.sv"
  echo "$here/gharial_cce_scan_shift_tb.sv"
} > "$build/files.f"

tools/simulate.sh "$build/files.f" gharial_cce_scan_shift_tb "$threads" netlist \
  "+chains=$build/chains.txt" "+flops=$build/flops.txt" > "$build/sim.log" 2>&1
code=$?
grep -E '^(ERROR|chain [0-9]+:|flop .+: chain|[0-9]+ shift cycles|SCAN SHIFT)' "$build/sim.log"
if [ $code -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$build/sim.log"; then
  grep -q '^SCAN SHIFT' "$build/sim.log" || tail -n 5 "$build/sim.log"
  echo "SCAN SHIFT FAIL (exit $code; log $build/sim.log)"
  exit 1
fi
echo "SCAN SHIFT PASS ($build/sim.log)"

#!/bin/bash
set -uo pipefail

usage() {
  echo "usage: scripts/scan_shift.sh --odb FILE [--case FILE] [--out DIR]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

odb=""
case_file=""
out=build/checks/scan
while [ $# -gt 0 ]; do
  case $1 in
    --odb) [ $# -ge 2 ] || usage; odb=$2; shift 2 ;;
    --case) [ $# -ge 2 ] || usage; case_file=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$odb" ] || usage

verdict() {
  echo "SCAN $1: $2"
  [ "$1" = PASS ] && exit 0
  exit 1
}

[ -f "$odb" ] || verdict ERROR "no database $odb"
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || verdict ERROR "no case $case_file"
  case_file=$(realpath "$case_file")
fi
for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || verdict ERROR "$tool not found"
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
models=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
[ -n "$models" ] || verdict ERROR "no ASAP7 cell models under $cells"
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# chains and netlist from the database
CHECK_ODB=$odb CHECK_OUT=$out CHECK_CASE=$case_file \
  timeout 900 openroad -no_init -no_splash -exit scripts/scan_shift.tcl > "$out/trace.log" 2>&1
trace_status=$?
grep -E '^(scan chain|scan flops|fail:)' "$out/trace.log"
grep -qE '^SCAN STRUCTURE (PASS|FAIL)' "$out/trace.log" ||
  verdict ERROR "the chain trace did not finish (exit $trace_status), see $out/trace.log"
[ -s "$out/netlist.v" ] && [ -s "$out/chains.hex" ] || verdict ERROR "the chain trace wrote no netlist or chain table"

# Only the RVT cells have Verilog models in the kit. An LVT or SLVT cell has
# the function of the RVT cell of the same name and is simulated as that cell.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$out/netlist.v" > "$out/netlist_rvt.v"

# shift simulation
iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" tests/scan_shift_tb.sv "$out/netlist_rvt.v" \
  tb/models/fakeregfile_32x46.sv $models > "$out/build.log" 2>&1 ||
  verdict ERROR "the simulation did not build, see $out/build.log"
sim_status=0
timeout 1200 vvp -n "$out/scan_shift.vvp" +chains="$out/chains.hex" > "$out/sim.log" 2>&1 || sim_status=$?
grep -E '^(chain|mismatch)' "$out/sim.log"
seconds=$(( $(date +%s) - start ))

flops=$(sed -n 's/^scan flops on chains: \([0-9]*\).*/\1/p' "$out/trace.log")
if [ $trace_status -ne 0 ] || grep -q '^SCAN STRUCTURE FAIL' "$out/trace.log"; then
  verdict FAIL "chain structure of $odb, see $out/trace.log ($seconds s)"
fi
grep -qE '^SCAN (PASS|FAIL)' "$out/sim.log" ||
  verdict ERROR "the shift simulation stopped without a verdict (vvp exit $sim_status), see $out/sim.log"
if [ $sim_status -ne 0 ] || ! grep -qx 'SCAN PASS' "$out/sim.log"; then
  verdict FAIL "shift simulation of $odb (vvp exit $sim_status), see $out/sim.log ($seconds s)"
fi
verdict PASS "9 chains, ${flops:-?} flops shifted and checked on $odb ($seconds s)"

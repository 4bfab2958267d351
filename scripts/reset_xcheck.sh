#!/bin/bash
set -euo pipefail

usage() {
  echo "usage: scripts/reset_xcheck.sh [--rtl DIR | --netlist FILE] [--out DIR]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=""
netlist=""
out=build/reset_xcheck
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) [ $# -ge 2 ] || usage; rtl_dir=$2; shift 2 ;;
    --netlist) [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -z "$rtl_dir" ] || [ -z "$netlist" ] || usage

command -v iverilog >/dev/null || { echo "reset_xcheck: iverilog not found" >&2; exit 1; }
command -v vvp >/dev/null || { echo "reset_xcheck: vvp not found" >&2; exit 1; }
mkdir -p "$out"

# design sources
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "reset_xcheck: no netlist $netlist" >&2; exit 1; }
  cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  models=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v 2>/dev/null || true)
  [ -n "$models" ] || { echo "reset_xcheck: no ASAP7 cell models under $cells" >&2; exit 1; }

  # The kit has Verilog models for RVT cells only. LVT and SLVT cells of the
  # same name have the same function, so they are simulated with the RVT model.
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist_rvt.v"
  sources="$out/netlist_rvt.v tb/models/fakeregfile_32x46.sv $models"
else
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  if [ -n "$rtl_dir" ]; then
    sources=$(for file in $sources; do echo "$rtl_dir/$(basename "$file")"; done)
  fi
  sources="$sources $(ls tb/models/*.sv)"
fi

# build and run
iverilog -g2012 -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" $sources tests/reset_xcheck_tb.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log" >&2; echo "reset_xcheck: build failed" >&2; exit 1; }

status=0
timeout 600 vvp -n "$out/reset_xcheck.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ $status -ne 0 ] || ! grep -qx "XCHECK PASS" "$out/run.log"; then
  echo "reset_xcheck: FAIL (vvp exit $status), see $out/run.log" >&2
  exit 1
fi

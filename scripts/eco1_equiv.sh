#!/bin/bash
set -uo pipefail

usage() {
  echo "usage: scripts/eco1_equiv.sh [--bad RECIPE] [--jobs N] [--out DIR]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

recipe=""
jobs=4
out=build/formal/eco1_equiv
while [ $# -gt 0 ]; do
  case $1 in
    --bad) [ $# -ge 2 ] || usage; recipe=$2; shift 2 ;;
    --jobs) [ $# -ge 2 ] || usage; jobs=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[[ $jobs =~ ^[1-9][0-9]*$ ]] || usage

verdict() {
  echo "EQUIV $1: $2"
  [ "$1" = PASS ] && exit 0
  exit 1
}

for tool in yosys sby yosys-smtbmc yices-smt2 patch timeout; do
  command -v $tool >/dev/null || verdict ERROR "$tool not found"
done
start=$(date +%s)
rm -rf "$out"
mkdir -p "$out/frozen/rtl" "$out/eco1/rtl" "$out/src"

# frozen and patched copies, the bad recipe on top of the patch
cp rtl/*.sv "$out/frozen/rtl/" || verdict ERROR "no RTL in rtl/"
cp rtl/*.sv "$out/eco1/rtl/"

apply_patch() {
  local before
  [ -f "$1" ] || verdict ERROR "no patch $1"
  before=$(cat "$out"/eco1/rtl/*.sv | sha256sum)
  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d "$out/eco1" -i "$(realpath "$1")" > "$out/$2.log" 2>&1 ||
    verdict ERROR "$1 does not apply, see $out/$2.log"
  [ "$(cat "$out"/eco1/rtl/*.sv | sha256sum)" != "$before" ] || verdict ERROR "$1 leaves the RTL unchanged"
}

apply_patch eco/eco1.patch eco1_patch
[ -z "$recipe" ] || apply_patch "$recipe" bad_patch

# Both copies are read into one design, so each module gets the name of its copy.
for copy in frozen eco1; do
  for module in cpr_cordic cpr_wiener; do
    sed -E "s/^module $module\b/module ${module}_$copy/" "$out/$copy/rtl/$module.sv" > "$out/src/${module}_$copy.sv"
    grep -q "^module ${module}_$copy\b" "$out/src/${module}_$copy.sv" || verdict ERROR "no module $module in $out/$copy/rtl"
  done
done
cp rtl/cpr_cg.sv tb/models/ICGx1_ASAP7_75t_L.sv tests/formal/eco1_*_miter.sv "$out/src/" || verdict ERROR "missing sources"

# sby resolves its [files] against the current folder
tasks="cordic_proof cordic_cover cordic_facts wiener_proof wiener_cover wiener_facts"
(cd "$out/src" && timeout 1500 sby -f -j "$jobs" --prefix ../run "$root/tests/formal/eco1_equiv.sby" $tasks) > "$out/sby.log" 2>&1

# verdicts
failed=""
errors=""
for task in $tasks; do
  dir=$out/run_$task
  status=$(awk 'NR == 1 { print $1 }' "$dir/status" 2>/dev/null)
  seconds=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\)).*/\1/p' "$dir/logfile.txt" 2>/dev/null | tail -n 1)
  line="${status:-no status}"
  case $status in
    PASS)
      case $task in
        *_cover) line="PASS, every cover reached" ;;
        *) line="PASS, complete proof by induction" ;;
      esac ;;
    FAIL) line="FAIL, $(grep -m 1 -o 'Assert failed in .*' "$dir/logfile.txt" || echo 'counterexample') (trace in $dir/engine_0)" ;;
  esac
  printf '%-13s %6s s  %s\n' "$task" "${seconds:-?}" "$line"
  case $status in
    PASS) ;;
    FAIL) failed="$failed $task" ;;
    *) errors="$errors $task" ;;
  esac
done

seconds=$(( $(date +%s) - start ))
[ -z "$errors" ] || verdict ERROR "$(echo $errors | wc -w) runs undecided or broken:$errors, see $out/sby.log ($seconds s)"
[ -z "$failed" ] || verdict FAIL "counterexample in$failed ($seconds s)"
verdict PASS "phase, phase_changed, f_valid, f_i and f_q equal in every cycle ($seconds s)"

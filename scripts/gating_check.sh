#!/bin/bash
set -uo pipefail

usage() {
  echo "usage: scripts/gating_check.sh --design frozen|eco1 [--bad RECIPE] [--jobs N] [--out DIR]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=""
recipe=""
jobs=2
out=build/checks/gating
while [ $# -gt 0 ]; do
  case $1 in
    --design) [ $# -ge 2 ] || usage; design=$2; shift 2 ;;
    --bad) [ $# -ge 2 ] || usage; recipe=$2; shift 2 ;;
    --jobs) [ $# -ge 2 ] || usage; jobs=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[[ $jobs =~ ^[1-9][0-9]*$ ]] || usage
case $design in
  frozen|eco1) ;;
  *) usage ;;
esac

verdict() {
  echo "GATING $1 $design: $2"
  [ "$1" = PASS ] && exit 0
  exit 1
}

for tool in iverilog vvp python3 patch awk timeout; do
  command -v $tool >/dev/null || verdict ERROR "$tool not found"
done
start=$(date +%s)
rm -rf "$out/rtl"
rm -f "$out"/*.log "$out"/*.status "$out/gates.txt" "$out/gating.vvp"
mkdir -p "$out/rtl"

# design copy, with the ECO and then the bad recipe applied
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  verdict ERROR "no design sources in design.json"
copies=""
for file in $sources; do
  [ -f "$file" ] || verdict ERROR "no $file"
  cp "$file" "$out/rtl/"
  copies="$copies $out/rtl/$(basename "$file")"
done

apply_patch() {
  local before
  [ -f "$1" ] || verdict ERROR "no patch $1"
  case $1 in
    *.patch) ;;
    *) verdict ERROR "$1 is not a patch" ;;
  esac
  before=$(cat $copies | sha256sum)
  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d "$out" -i "$(realpath "$1")" > "$out/$2.log" 2>&1 ||
    verdict ERROR "$1 does not apply to the RTL, see $out/$2.log"
  [ "$(cat $copies | sha256sum)" != "$before" ] || verdict ERROR "$1 leaves the RTL unchanged"
}

[ "$design" = frozen ] || apply_patch eco/$design.patch eco_patch
[ -z "$recipe" ] || apply_patch "$recipe" patch

# Icarus does not parse a bit select on a function call, so the copy spells
# atan(i)[0] as the size cast 1'(atan(i)), which keeps the same bit.
sed -i "s/atan(i)\[0\]/1'(atan(i))/g" "$out/rtl/cpr_cordic.sv"

# build
iverilog -g2012 -s gating_tb -o "$out/gating.vvp" $copies tb/models/*.sv tb/cpr_tb.sv tests/gating_tb.sv \
  > "$out/build.log" 2>&1 || verdict ERROR "the testbench did not build, see $out/build.log"

# every cpr_cg instance of the compiled design, by its path under cpr
awk '
  /^S_0x[0-9a-f]+ \.scope (module|generate), / {
    match($0, /"[^"]*" "[^"]*"/)
    split(substr($0, RSTART, RLENGTH), field, "\"")
    name[$1] = field[2]
    type[$1] = field[4]
    parent[$1] = $NF
    sub(/;$/, "", parent[$1])
  }
  END {
    for (scope in type) {
      if (type[scope] != "cpr_cg")
        continue
      path = name[scope]
      above = parent[scope]
      while (above in type && type[above] != "cpr") {
        path = name[above] "." path
        above = parent[above]
      }
      if (above in type)
        print path
    }
  }' "$out/gating.vvp" | sort > "$out/gates.txt"
[ -s "$out/gates.txt" ] || verdict ERROR "no cpr_cg instance found in $out/gating.vvp"

# one run per case, at most $jobs at a time
cases=$(ls tests/cases/*.clk.hex 2>/dev/null | sed 's|.*/||; s|\.clk\.hex$||')
[ -n "$cases" ] || verdict ERROR "no cases in tests/cases"

run_case() {
  local status=0
  timeout 600 vvp -n "$out/gating.vvp" +test="$1" +gates="$out/gates.txt" +rule=$design > "$out/$1.log" 2>&1 || status=$?
  echo $status > "$out/$1.status"
}

running=0
for name in $cases; do
  run_case "$name" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# verdicts
runs=0
failed=""
errors=""
for name in $cases; do
  runs=$((runs + 1))
  status=$(cat "$out/$name.status" 2>/dev/null || echo none)
  lines=$(grep -cE '^GATING (PASS|FAIL|ERROR)' "$out/$name.log" 2>/dev/null)
  line=$(grep -E '^GATING (PASS|FAIL|ERROR)' "$out/$name.log" 2>/dev/null | tail -n 1)
  if [ "$status" = 124 ]; then
    line="GATING ERROR timed out after 600 s"
  elif [ "$lines" != 1 ]; then
    line="GATING ERROR no single verdict (vvp exit $status), see $out/$name.log"
  elif [ "$status" != 0 ]; then
    line="GATING ERROR vvp exit $status, see $out/$name.log"
  fi
  printf '%-12s %s\n' "$name" "$line"
  case $line in
    "GATING PASS"*) ;;
    "GATING FAIL"*) failed="$failed $name" ;;
    *) errors="$errors $name" ;;
  esac
done

seconds=$(( $(date +%s) - start ))
[ -z "$errors" ] || verdict ERROR "$(echo $errors | wc -w) of $runs runs could not be judged:$errors ($seconds s)"
[ -z "$failed" ] || verdict FAIL "$(echo $failed | wc -w) of $runs runs:$failed ($seconds s)"
verdict PASS "$runs runs, $(wc -l < "$out/gates.txt") gates in the design ($seconds s)"

#!/bin/bash
# Directed runs of the top bench (tb/usrx_tb.sv) beyond the twelve that the
# sign-off configuration lists. Builds the bench once with Verilator and runs
# each named run (default: every run in tests/directed/runs.txt). A run passes
# when its last BENCH line is BENCH PASS and no line says BENCH FAIL (Verilator's
# own report follows); a run that cannot be built, crashes or times out fails.
#   tests/directed/run.sh [run ...]        (from any folder)
# DIRECTED_OUT sets the build folder (default build/directed), DIRECTED_JOBS
# the runs side by side (default 4).
set -u
cd "$(dirname "$0")/../.."
out=${DIRECTED_OUT:-build/directed}
jobs=${DIRECTED_JOBS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

files=$(python3 -c "
import json
d = json.load(open('designs/usrx_top.json'))
print(' '.join(d['files'] + d['bench']['files']))") || { echo "FAIL: cannot read designs/usrx_top.json"; exit 1; }
models="$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for f in $models; do
  [ -f "$f" ] || { echo "FAIL: missing model $f"; exit 1; }
done

if [ -n "${DIRECTED_REUSE:-}" ] && [ -x "$out/obj/usrx_tb" ]; then
  echo "reusing $out/obj/usrx_tb (DIRECTED_REUSE)"
elif ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps +define+FUNCTIONAL --top-module usrx_tb --Mdir "$out/obj" -o usrx_tb \
    $files $models -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v > "$out/build.log" 2>&1; then
  echo "FAIL: the bench did not build (see $out/build.log)"
  tail -n 20 "$out/build.log"
  exit 1
fi

# runs.txt: a run's name, then "miss" and the reason where the run is a listed miss
list=tests/directed/runs.txt
if [ $# -gt 0 ]; then
  runs="$*"
else
  runs=$(grep -v '^#' $list | grep -v '^ *$' | awk '{ print $1 }') || { echo "FAIL: no runs listed"; exit 1; }
fi

run_one() {
  name=$1
  log="$out/$name.log"
  rm -f "$out/$name.status"
  if ! timeout 600 "$out/obj/usrx_tb" +test=$name +period_ns=8.695 > "$log" 2>&1; then
    echo crash > "$out/$name.status"
  elif grep -q 'BENCH FAIL' "$log" || [ "$(grep '^BENCH' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo fail > "$out/$name.status"
  else
    echo pass > "$out/$name.status"
  fi
}
export -f run_one
export out
printf '%s\n' $runs | xargs -P "$jobs" -I{} bash -c 'run_one {}'

failed=0
missed=0
total=0
for name in $runs; do
  total=$((total + 1))
  status=$(cat "$out/$name.status" 2>/dev/null || echo "no status")
  miss=$(awk -v name=$name '$1 == name && $2 == "miss" { $1 = ""; $2 = ""; print substr($0, 3) }' $list)
  if [ "$status" = pass ] && [ -z "$miss" ]; then
    echo "pass $name"
  elif [ "$status" = pass ]; then
    echo "FAIL $name passes but is listed as a miss: take the mark off in $list"
    failed=$((failed + 1))
  elif [ -n "$miss" ] && [ "$status" = fail ]; then
    echo "miss $name (listed: $miss)"
    grep 'BENCH FAIL' "$out/$name.log" | head -n 3 | sed 's/^/  /'
    missed=$((missed + 1))
  else
    echo "FAIL $name: $status (see $out/$name.log)"
    grep 'BENCH FAIL' "$out/$name.log" 2>/dev/null | head -n 5 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done
echo "directed runs: $((total - failed - missed)) of $total passed, $missed listed misses, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# CI checks: model self-tests, sign-off of the sources and bench, the
# bench's directed runs, the partition through global placement with its
# floorplan check, and the early constraint checks of both levels.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads=${CI_THREADS:-14}
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "=== $name: $*"
  start=$(date +%s)
  log=build/ci/$name.log
  if [ "$1" = wait ]; then
    log=build/ci/$name.step.log
  fi
  if "$@" > $log 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name FAILED in $(( $(date +%s) - start )) s"
  fi
  tail -n 15 build/ci/$name.log
}

# reference model
step model python3 -m unittest discover -s model/tests -t .

# sources, bench, mutants and coverage of both levels, side by side
half=$(( (threads + 1) / 2 ))
signoff run signoff/usrx_part.toml -j $half --only lock,design,bench,mutants,coverage --out build/ci/signoff_part \
  > build/ci/signoff_part.log 2>&1 &
part_job=$!
signoff run signoff/usrx_top.toml -j $half --only lock,design,bench,mutants,coverage --out build/ci/signoff_top \
  > build/ci/signoff_top.log 2>&1 &
top_job=$!
step signoff_part wait $part_job
step signoff_top wait $top_job

# directed runs of the bench beyond sign-off's twelve, listed misses reported
step directed env DIRECTED_OUT=build/ci/directed DIRECTED_JOBS=$threads tests/directed/run.sh

# the partition through global placement, and its floorplan and scan targets
step place_part make ci-place THREADS=$threads

# constraints of both levels on the placed partition and the synthesized top
step early_part signoff run signoff/usrx_part.toml -j $threads --early build/usrx_part/place.odb --out build/ci/early_part
step synth_top make top-synth THREADS=$threads
step early_top signoff run signoff/usrx_top.toml -j $threads --early build/usrx_top/synth.v --out build/ci/early_top

echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# CI checks: model self-tests, sign-off of the sources and bench, the
# partition through global placement with its floorplan check, and the
# early constraint checks of both levels.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads=${CI_THREADS:-8}
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "=== $name: $*"
  start=$(date +%s)
  if "$@" > build/ci/$name.log 2>&1; then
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

# sources, bench and mutants of both levels
step signoff_part signoff run signoff/usrx_part.toml -j $threads --only lock,design,bench,mutants --out build/ci/signoff_part
step signoff_top signoff run signoff/usrx_top.toml -j $threads --only lock,design,bench,mutants --out build/ci/signoff_top

# the partition through global placement, and its floorplan and scan targets
step place_part make ci-place THREADS=$threads

# constraints of both levels on the placed partition and the synthesized top
step early_part signoff run signoff/usrx_part.toml -j $threads --early build/usrx_part/place.odb --out build/ci/early_part
step early_top signoff run signoff/usrx_top.toml -j $threads --early build/usrx_top/synth.v --out build/ci/early_top

echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

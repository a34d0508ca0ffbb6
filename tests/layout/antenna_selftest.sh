#!/bin/sh
# Self-test of the strict antenna check on small layouts: antenna_selftest.sh OUTDIR
set -u
if [ $# -ne 1 ]; then
  echo "usage: $0 OUTDIR" >&2
  exit 2
fi
out=$1
here=$(cd "$(dirname "$0")" && pwd)
"${PYTHON_EXE:-python3}" "$here/antenna_cases.py" "$out" || { echo "FAIL: no cases"; exit 1; }

# case and the verdict expected of it (1: gates over a limit)
failed=0
for entry in long_wire:1 standing_wire:0 short_wire:0 diode_on_metal1:0 diode_on_metal2:1; do
  case=${entry%:*}
  expected=${entry#*:}
  "$here/antenna_strict.sh" "$out/$case.gds" TOP "$out/$case" > "$out/$case.txt" 2>&1
  status=$?
  if [ $status -eq $expected ]; then
    echo "pass $case (status $status)"
  else
    echo "FAIL $case: status $status, expected $expected"
    sed 's/^/  /' "$out/$case.txt"
    failed=1
  fi
done
exit $failed

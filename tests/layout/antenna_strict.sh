#!/bin/sh
# Strict antenna reading of a layout: antenna_strict.sh GDS TOPCELL OUTDIR
#
# The kit's antenna deck treats a gate as protected when any diffusion
# joins its net, at whatever metal that happens, and then applies the
# with-diode limits. A partition input that the top drives from a cell
# joined only on a higher metal therefore passes, although its lower metal
# floats while it is made. This reading, derived from the kit's deck at run
# time, counts diffusion larger than 0.16 um2 only through the layers made
# so far, and judges every other gate against the without-diode limits.
# Sign-off's notes on closing let a ratio up to 220 stand on this reading,
# against the kit's 200, so the check fails only on gates over 220 and
# lists the others.

set -u
if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR" >&2
  exit 2
fi
gds=$1
top=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}

for file in "$gds" "$decks/antenna.drc"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: no $file"
    exit 1
  fi
done
command -v klayout >/dev/null || { echo "FAIL: no klayout"; exit 1; }
mkdir -p "$out" || exit 1
# klayout reads a relative report path from the layout's folder
out=$(cd "$out" && pwd)

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc" || exit 1

# each edit must have taken, or the run would be the kit's own reading
for text in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$text" "$out/strict.drc"; then
    echo "FAIL: the kit's antenna deck has changed, no line with: $text"
    exit 1
  fi
done

rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads=2 > "$out/klayout.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "Executing rule Ant.i" "$out/klayout.log"; then
  echo "FAIL: klayout ended with status $status before the last rule (see $out/klayout.log)"
  exit 1
fi
exec "$python" "$here/antenna_report.py" "$out/antenna.lyrdb" 220

#!/bin/sh
# Rewrite a stage's input digest only when the contents have changed, so
# that make reruns a stage for new content and never for a new date.
out=$1
shift
mkdir -p "$(dirname "$out")"
{
  printf '%s\n' "$STAGE_SETTINGS"
  sha256sum "$@"
} >"$out.new" || exit 1
if cmp -s "$out.new" "$out"; then
  rm -f "$out.new"
else
  mv "$out.new" "$out"
fi

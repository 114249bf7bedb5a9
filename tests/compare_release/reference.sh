#!/bin/sh
# Release 2.0's RTL from git (commit c4dfe21), or another commit's with an optional patch
# Usage: tests/compare_release/reference.sh DIR [COMMIT [COMMIT:PATCH, a patch file or '']], writing DIR/rtl
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FOLDER=$1
RELEASE=${2:-c4dfe21}
PATCH=${3-}
cd "$ROOT"
rm -rf "$FOLDER/rtl"
mkdir -p "$FOLDER"
git archive "$RELEASE" rtl | tar -x -C "$FOLDER"
if [ -n "$PATCH" ] && [ -f "$PATCH" ]; then
  cp "$PATCH" "$FOLDER/rtl.patch"
elif [ -n "$PATCH" ]; then
  git show "$PATCH" > "$FOLDER/rtl.patch"
fi
if [ -n "$PATCH" ]; then
  patch -s -p1 -d "$FOLDER" < "$FOLDER/rtl.patch" \
    || { echo "reference: $PATCH does not apply to the RTL of $RELEASE" >&2; exit 1; }
fi
if [ ! -s "$FOLDER/rtl/das_top/das_top.sv" ] || [ ! -s "$FOLDER/rtl/das_band/das_band.sv" ]; then
  echo "reference: no RTL of das_top and das_band in $RELEASE" >&2
  exit 1
fi

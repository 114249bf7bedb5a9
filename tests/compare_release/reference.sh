#!/bin/sh
# Release 1.3's RTL from git: release 1.2's rtl/ (6aad8a1) with the change's patch as it stood at 7e987ec.
# Usage: tests/compare_release/reference.sh DIR [COMMIT [COMMIT:PATCH or '']], writing DIR/rtl
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FOLDER=$1
RELEASE=${2:-6aad8a1}
PATCH=${3-7e987ec:eco/rtl.patch}
cd "$ROOT"
rm -rf "$FOLDER/rtl"
mkdir -p "$FOLDER"
git archive "$RELEASE" rtl | tar -x -C "$FOLDER"
if [ -n "$PATCH" ]; then
  git show "$PATCH" > "$FOLDER/rtl.patch"
  patch -s -p1 -d "$FOLDER" < "$FOLDER/rtl.patch" \
    || { echo "reference: $PATCH does not apply to the RTL of $RELEASE" >&2; exit 1; }
fi
if [ ! -s "$FOLDER/rtl/das_top/das_top.sv" ] || [ ! -s "$FOLDER/rtl/das_band/das_band.sv" ]; then
  echo "reference: no RTL of das_top and das_band in $RELEASE" >&2
  exit 1
fi

#!/bin/sh
# band_cic against release 1.1's unit, clock by clock on random legal stimulus (cic_compare_tb.sv).
# UNIT_CLOCKS sets the length (default 2,000,000 clocks) and UNIT_SEED the seed. BAD=1 puts a copy
# whose first stage keeps the oldest odd sample across a restart under test, which must fail.
# SIM_RUN, SIM_TOP and SIM_ARGS come from tools/tools.mk (make unit-compare).
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIM_RUN:?SIM_RUN is not set, run through make}"
: "${SIM_TOP:?SIM_TOP is not set, run through make}"
: "${SIM_ARGS:?SIM_ARGS is not set, run through make}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RELEASE=b719090
BUILD=$ROOT/build/unit_compare
cd "$ROOT"
rm -rf "$BUILD"
mkdir -p "$BUILD"

git show "$RELEASE:rtl/das_band/band_cic.sv" | sed 's/^module band_cic\b/module band_cic_release/' > "$BUILD/band_cic_release.sv"
grep -q '^module band_cic_release' "$BUILD/band_cic_release.sv" || { echo "unit-compare: FAIL, no release unit"; exit 1; }
UNIT=rtl/das_band/band_cic.sv
if [ "${BAD:-0}" = 1 ]; then
  sed "s/past_odd_3\[c\] = tag_in.restart ? '0 : odd_3\[c\];/past_odd_3[c] = odd_3[c];/" "$UNIT" > "$BUILD/band_cic_bad.sv"
  cmp -s "$UNIT" "$BUILD/band_cic_bad.sv" && { echo "unit-compare: FAIL, the bad copy equals the unit"; exit 1; }
  UNIT=$BUILD/band_cic_bad.sv
fi
printf '%s\n' +define+FUNCTIONAL rtl/common/das_pkg.sv rtl/common/lib_clock_gate.sv "$UNIT" "$BUILD/band_cic_release.sv" \
  "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" tests/unit_compare/cic_compare_tb.sv > "$BUILD/sources.f"
# shellcheck disable=SC2086
$SIM_RUN $SIM_TOP cic_compare_tb $SIM_ARGS "$BUILD/sources.f" +clocks=${UNIT_CLOCKS:-2000000} +seed=${UNIT_SEED:-1} \
  > "$BUILD/sim.log" 2>&1 || true
grep -E '^(MISMATCH|cic compare)' "$BUILD/sim.log" | head -n 12
if grep -q '^UNIT COMPARE PASS' "$BUILD/sim.log"; then
  echo "unit-compare: PASS"
else
  echo "unit-compare: FAIL, see $BUILD/sim.log"
  exit 1
fi

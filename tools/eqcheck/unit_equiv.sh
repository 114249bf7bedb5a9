#!/bin/sh
# Equivalence of one unit of das_band with the same unit of release 1.1: the unit's RTL now is synthesized
# alone and proved equal to release 1.1's RTL of it, register by register where it can be, else with the
# registers free.
# Usage: tools/eqcheck/unit_equiv.sh UNIT [NAME=VALUE ..], with the parameters that das_band gives the unit
# (band_comp_fir TAPS=15). UNIT_RTL=DIR takes the unit from another RTL folder (default rtl/), and
# UNIT_EQUIV_OUT=DIR another output folder (default build/unit_equiv).
# SYNTH, EQCHECK, SYNTH_LIBS, SYNTH_LEFS and THREADS come from tools/tools.mk and the Makefile.
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${SYNTH:?SYNTH is not set, run through make}"
: "${EQCHECK:?EQCHECK is not set, run through make}"
: "${SYNTH_LIBS:?SYNTH_LIBS is not set, run through make}"
: "${SYNTH_LEFS:?SYNTH_LEFS is not set, run through make}"
THREADS=${THREADS:-4}
WALL=${UNIT_EQUIV_WALL:-1200}
RELEASE=b719090
[ $# -ge 1 ] || { echo "unit-equiv: usage: $0 UNIT [NAME=VALUE ..]"; exit 1; }
UNIT=$1
shift
UNDER_TEST=$(cd "${UNIT_RTL:-$ROOT/rtl}" && pwd)
OUT=$(mkdir -p "${UNIT_EQUIV_OUT:-$ROOT/build/unit_equiv}" && cd "${UNIT_EQUIV_OUT:-$ROOT/build/unit_equiv}" && pwd -P)/$UNIT
FILES="common/das_pkg.sv common/lib_clock_gate.sv das_band/band_tables_pkg.sv das_band/$UNIT.sv"
[ -s "$UNDER_TEST/das_band/$UNIT.sv" ] || { echo "unit-equiv: FAIL, no $UNDER_TEST/das_band/$UNIT.sv"; exit 1; }
cd "$ROOT"
rm -rf "$OUT"
mkdir -p "$OUT/in" "$OUT/release"

# Release 1.1's RTL from its commit
git archive "$RELEASE" rtl | tar -x -C "$OUT/release"

# The unit under test, synthesized as the partition is
under_test=
for file in $FILES; do
  under_test="$under_test $UNDER_TEST/$file"
done
if ! TIMING_MODE=func $SYNTH tools/synth.tcl top="$UNIT" "files=$under_test" sdc=tests/unit_equiv/unit.sdc \
     out="$OUT/synth" threads="$THREADS" "libs=$SYNTH_LIBS" "lefs=$SYNTH_LEFS" "parameters=$*" \
     > "$OUT/synth.log" 2>&1; then
  tail -n 20 "$OUT/synth.log"
  echo "unit-equiv: FAIL, $UNIT did not synthesize, see $OUT/synth.log"
  exit 1
fi

# Release 1.1's unit as the reference
options=
for lib in $SYNTH_LIBS; do
  options="$options --lib $lib"
done
for parameter in "$@"; do
  options="$options -G $parameter"
done
# shellcheck disable=SC2086
if ! (cd "$OUT/release/rtl" && $SYNTH ref --top "$UNIT" --threads "$THREADS" $options \
      --findings "$OUT/in/ref.findings" -o "$OUT/in/ref.v" $FILES) > "$OUT/ref.log" 2>&1; then
  tail -n 20 "$OUT/ref.log"
  echo "unit-equiv: FAIL, no reference of $UNIT, see $OUT/ref.log"
  exit 1
fi

# The checker refuses inputs in its working folder and paths through links. A scan enable that the
# unit gained for its clock gates is tied low, as functional mode holds it. The job then holds no
# input and takes no hints, since synthesis's stages still have the port.
held=
if grep -q '^ *input scan_en;' "$OUT/synth/synth.v" && ! grep -qw scan_en "$OUT/release/rtl/das_band/$UNIT.sv"; then
  python3 tools/eqcheck/tie_inputs.py "$OUT/synth/synth.v" scan_en > "$OUT/in/net.v"
  held="-e /^constants:/d -e /^hints:/d"
else
  cp "$OUT/synth/synth.v" "$OUT/in/net.v"
fi
cp -r "$OUT/synth/stages" "$OUT/in/stages"
liberty=$(echo $SYNTH_LIBS | sed 's/ /, /g')

# Register by register first, then with the registers free, for a unit whose gated registers see
# other data on the clocks where their gate is closed
for claim in paired free; do
  # shellcheck disable=SC2086
  sed $held -e "s|@TOP@|$UNIT|" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|$WALL|" \
      "tools/eqcheck/unit_$claim.yaml" > "$OUT/job_$claim.yaml"
  status=0
  (cd "$OUT" && $EQCHECK --config "job_$claim.yaml" > "eqcheck_$claim.log" 2>&1) || status=$?
  tail -n 1 "$OUT/eqcheck_$claim.log"
  if [ $status -eq 0 ]; then
    echo "unit-equiv: PASS, $UNIT equals release 1.1's with registers $claim"
    exit 0
  fi
  echo "unit-equiv: $UNIT not proved with registers $claim (exit $status), see $OUT/eqcheck_$claim.log"
done
echo "unit-equiv: FAIL, $UNIT against release 1.1"
exit 1

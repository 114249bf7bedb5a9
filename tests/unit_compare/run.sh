#!/bin/sh
# das_band's units clock by clock against release 2.0's, beside every instance on every bench run
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIM_RUN:?SIM_RUN is not set, run through make}"
: "${SIM_TOP:?SIM_TOP is not set, run through make}"
: "${SIM_ARGS:?SIM_ARGS is not set, run through make}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BUILD=$ROOT/build/unit_compare
COPIES=4

# The units whose registers may change for timing, or UNIT=NAME for one of them
LISTED="band_nco_mix band_cic band_comp_fir band_cordic band_phase"
UNITS=${UNIT:-$LISTED}
for unit in $UNITS; do
  case " $LISTED " in
    *" $unit "*) ;;
    *) echo "unit-compare: FAIL, $unit is not one of $LISTED"; exit 1 ;;
  esac
done
cd "$ROOT"
rm -rf "$BUILD"
mkdir -p "$BUILD/release"
tests/compare_release/reference.sh "$BUILD/release"
RUNS=${UNIT_RUNS:-$(python3 tests/compare_release/runs.py)}

# The RTL under test, copied so that a bad copy can replace a unit in it
cp -r rtl "$BUILD/rtl"
for unit in $UNITS; do
  python3 tests/unit_compare/shadow.py shadow "rtl/das_band/$unit.sv" "$BUILD/release/rtl/das_band/$unit.sv" \
    "$BUILD/${unit}_shadow.sv"
  # A bad copy: every output of the unit one clock late
  if [ "${BAD:-0}" = 1 ]; then
    python3 tests/unit_compare/shadow.py late "rtl/das_band/$unit.sv" "$BUILD/rtl/das_band/$unit.sv"
  fi
done
files="$BUILD/rtl/common/das_pkg.sv $BUILD/rtl/das_band/band_tables_pkg.sv"
for file in "$BUILD"/rtl/common/*.sv "$BUILD"/rtl/das_band/*.sv "$BUILD"/rtl/das_top/*.sv; do
  case $file in
    */das_pkg.sv|*/band_tables_pkg.sv) ;;
    *) files="$files $file" ;;
  esac
done
tests/latency/sources.sh "$files" > "$BUILD/sources.f"
for unit in $UNITS; do echo "$BUILD/${unit}_shadow.sv"; done >> "$BUILD/sources.f"

# Every bench run: the bench must pass, and every unit must report from each copy with no mismatch
echo "unit-compare: $UNITS against release 2.0 on the bench runs $RUNS${BAD:+ (BAD=$BAD)}"
status=0
for test in $RUNS; do
  log=$BUILD/$test.log
  verdict=PASS
  notes=
  if ! $SIM_RUN $SIM_TOP das_top_tb $SIM_ARGS "$BUILD/sources.f" +test=$test +period_ns=8.000 > "$log" 2>&1; then
    verdict=FAIL
    notes="simulator error,"
  fi
  bench=$(grep '^BENCH ' "$log" | tail -n 1 || true)
  if [ "$bench" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
    verdict=FAIL
    notes="$notes bench ${bench:-without a verdict},"
  fi
  for unit in $UNITS; do
    reports=$(grep -c "^UNIT COMPARE $unit " "$log" || true)
    mismatches=$(awk -v unit=$unit '$1 == "UNIT" && $2 == "COMPARE" && $3 == unit { sum += $(NF - 1) } END { print sum + 0 }' "$log")
    changes=$(awk -v unit=$unit '$1 == "UNIT" && $2 == "COMPARE" && $3 == unit { sum += $(NF - 5) } END { print sum + 0 }' "$log")
    if [ "$reports" != $COPIES ] || [ "$mismatches" != 0 ]; then
      verdict=FAIL
    fi
    notes="$notes $unit $mismatches in $reports copies ($changes changes),"
    echo "$test $unit $reports $mismatches $changes" >> "$BUILD/counts.txt"
  done
  [ "$verdict" = PASS ] || status=1
  echo "unit-compare $test: $verdict, mismatches:${notes%,}"
  grep "^UNIT MISMATCH" "$log" | head -n 2 | sed 's/^/    /'
done

# A unit whose outputs never changed was not compared at all
for unit in $UNITS; do
  total=$(awk -v unit=$unit '$2 == unit { sum += $5 } END { print sum + 0 }' "$BUILD/counts.txt")
  if [ "$total" = 0 ]; then
    echo "unit-compare: $unit's outputs never changed in any run"
    status=1
  fi
done

# The CIC's inputs are free enough for random legal stimulus as well (cic_compare_tb.sv)
case " $UNITS " in
  *" band_cic "*)
    python3 tests/unit_compare/shadow.py release "$BUILD/release/rtl/das_band/band_cic.sv" "$BUILD/band_cic_release.sv"
    grep -q '^module band_cic_release' "$BUILD/band_cic_release.sv" || { echo "unit-compare: FAIL, no release CIC"; exit 1; }
    printf '%s\n' +define+FUNCTIONAL "$BUILD/rtl/common/das_pkg.sv" "$BUILD/rtl/common/lib_clock_gate.sv" \
      "$BUILD/rtl/das_band/band_cic.sv" "$BUILD/band_cic_release.sv" "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
      tests/unit_compare/cic_compare_tb.sv > "$BUILD/random.f"
    if $SIM_RUN $SIM_TOP cic_compare_tb $SIM_ARGS "$BUILD/random.f" +clocks=${UNIT_CLOCKS:-400000} \
         +seed=${UNIT_SEED:-1} > "$BUILD/random.log" 2>&1 && grep -q '^UNIT COMPARE PASS' "$BUILD/random.log"; then
      verdict=PASS
    else
      verdict=FAIL
      status=1
    fi
    echo "unit-compare random band_cic: $verdict, $(grep -h '^cic compare' "$BUILD/random.log" || echo 'no summary')"
    grep '^MISMATCH' "$BUILD/random.log" | head -n 4 | sed 's/^/    /'
    ;;
esac

if [ $status = 0 ]; then
  echo "unit-compare: PASS"
else
  echo "unit-compare: FAIL, see $BUILD"
fi
exit $status

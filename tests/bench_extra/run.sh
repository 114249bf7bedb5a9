#!/bin/sh
# The testbench on the runs that no design file's bench list holds, in both products
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIM_RUN:?SIM_RUN is not set, run through make}"
: "${SIM_TOP:?SIM_TOP is not set, run through make}"
: "${SIM_ARGS:?SIM_ARGS is not set, run through make}"
mkdir -p "${BENCH_BUILD:-$ROOT/build/bench_extra}"
BUILD=$(cd "${BENCH_BUILD:-$ROOT/build/bench_extra}" && pwd)
UNDER_TEST=$(cd "${BENCH_RTL:-$ROOT/rtl}" && pwd)
for level in das_top/das_top das_top/das_top_4k das_band/das_band das_band/das_band_4k; do
  [ -s "$UNDER_TEST/$level.sv" ] || { echo "bench-extra: no $level.sv in $UNDER_TEST"; exit 1; }
done
cd "$ROOT"

# RTL of both products, packages first
files="$UNDER_TEST/common/das_pkg.sv $UNDER_TEST/das_band/band_tables_pkg.sv"
for file in "$UNDER_TEST"/common/*.sv "$UNDER_TEST"/das_band/*.sv "$UNDER_TEST"/das_top/*.sv; do
  case $file in
    */das_pkg.sv|*/band_tables_pkg.sv) ;;
    *) files="$files $file" ;;
  esac
done

# The bench passes when its last verdict line is BENCH PASS and no BENCH FAIL came before it
last_verdict() {
  verdict_line=$(grep -h '^BENCH ' "$1" 2>/dev/null | tail -n 1 || true)
  echo "${verdict_line:-none}"
}

echo "bench-extra: $UNDER_TEST"
status=0
for product in das_top das_top_4k; do
  case $product in
    das_top) cases=tests/cases ;;
    das_top_4k) cases=tests/cases_4k ;;
  esac
  if ! runs=$(python3 tests/compare_release/runs.py --extra $product 2>&1); then
    echo "bench-extra $product: FAIL, $runs"
    status=1
    continue
  fi
  mkdir -p "$BUILD/$product"
  PRODUCT=$product tests/latency/sources.sh "$files" > "$BUILD/$product/sources.f"
  for test in $runs; do
    log=$BUILD/$product/$test.log
    rm -f "$log"
    if [ ! -s "$cases/$test/case.hex" ]; then
      verdict="FAIL, no case in $cases/$test"
    elif ! $SIM_RUN $SIM_TOP das_top_tb $SIM_ARGS "$BUILD/$product/sources.f" +test=$test +period_ns=8.000 \
         > "$log" 2>&1; then
      verdict="FAIL, simulator error, see $log"
    else
      verdict=$(last_verdict "$log")
      if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
        verdict=PASS
      elif [ "$verdict" = none ]; then
        verdict="FAIL, no bench verdict, see $log"
      else
        verdict="FAIL, $verdict, see $log"
      fi
    fi
    echo "bench-extra $product $test: $verdict"
    if [ "$verdict" != PASS ]; then
      status=1
      grep '^ERROR' "$log" 2>/dev/null | head -n 5 | sed 's/^/    /' || true
    fi
  done
done
exit $status

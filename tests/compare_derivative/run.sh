#!/bin/sh
# The 4,096-bin derivative against release 2.0's RTL, with the same stimulus on release 2.0's bench runs
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIM_RUN:?SIM_RUN is not set, run through make}"
: "${SIM_TOP:?SIM_TOP is not set, run through make}"
: "${SIM_ARGS:?SIM_ARGS is not set, run through make}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Release 2.0's RTL is commit c4dfe21 with the repairs of configuration sets
# (tests/compare_release/config_sets.patch), and COMPARE_RELEASE=COMMIT takes another, with
# COMPARE_PATCH as for compare-release
RELEASE=${COMPARE_RELEASE:-c4dfe21}
PATCH=${COMPARE_PATCH-tests/compare_release/config_sets.patch}
mkdir -p "${COMPARE_BUILD:-$ROOT/build/compare_derivative}"
BUILD=$(cd "${COMPARE_BUILD:-$ROOT/build/compare_derivative}" && pwd)
UNDER_TEST=$(cd "${COMPARE_RTL:-$ROOT/rtl}" && pwd)
NETLIST=${NETLIST:-}
OPTIONS=
if [ -n "$NETLIST" ]; then
  BUILD=$BUILD/netlist
  UNDER_TEST=$NETLIST
  # The layout flow stitches the ends of the scan chains to each copy's scan_e and to the top's scan_out,
  # which the RTL ties low, so both are left out
  OPTIONS="--ignore scan_e --ignore scan_out"
  if [ "${EARLY_LAUNCH:-0}" = 1 ]; then
    echo "compare-derivative: EARLY_LAUNCH applies to RTL, not to NETLIST"
    exit 1
  fi
  for file in $NETLIST; do
    [ -s "$file" ] || { echo "compare-derivative: no netlist $file"; exit 1; }
  done
elif [ ! -s "$UNDER_TEST/das_top/das_top_4k.sv" ] || [ ! -s "$UNDER_TEST/das_band/das_band_4k.sv" ]; then
  echo "compare-derivative: no RTL of das_top_4k and das_band_4k in $UNDER_TEST"
  exit 1
fi
cd "$ROOT"
mkdir -p "$BUILD"
RUNS=${COMPARE_RUNS:-$(python3 tests/compare_release/runs.py)}

# The reference from git
rm -rf "$BUILD/release"
tests/compare_release/reference.sh "$BUILD/release" "$RELEASE" "$PATCH"

# Both sides run copies of the same bench, each product's cases and the RTL or netlists under test, so
# that an edit in the tree while the runs go on cannot reach one side alone
SOURCE=$UNDER_TEST
rm -rf "$BUILD/bench" "$BUILD/test"
mkdir -p "$BUILD/bench/tb" "$BUILD/bench/tests" "$BUILD/test"
cp tb/das_top_tb.sv "$BUILD/bench/tb/"
cp -r tests/cases tests/cases_4k "$BUILD/bench/tests/"
if [ -n "$NETLIST" ]; then
  copies=
  number=0
  for file in $NETLIST; do
    number=$((number + 1))
    cp "$file" "$BUILD/test/$number.$(basename "$file")"
    copies="$copies $BUILD/test/$number.$(basename "$file")"
  done
  NETLIST=${copies# }
else
  cp -r "$UNDER_TEST" "$BUILD/test/rtl"
  UNDER_TEST=$BUILD/test/rtl
fi

# A copy whose start-up wait ends a cycle early, so that a launch that waits for the clears comes a clock
# early. Release 2.0's RTL comes from git and keeps its own wait.
if [ "${EARLY_LAUNCH:-0}" = 1 ]; then
  file=$UNDER_TEST/das_top/top_front.sv
  grep -q "startup_count == STARTUP_W'(STARTUP_CYCLES - 1);" "$file" \
    || { echo "compare-derivative: no start-up wait in $file"; exit 1; }
  sed -i "s/startup_count == STARTUP_W'(STARTUP_CYCLES - 1);/startup_count == STARTUP_W'(STARTUP_CYCLES - 2);/" "$file"
fi

# Argument files: packages first, then every other source, the kit's models, the bench and the probe
rtl_sources() {
  echo "$1/common/das_pkg.sv"
  echo "$1/das_band/band_tables_pkg.sv"
  for file in "$1"/common/*.sv "$1"/das_band/*.sv "$1"/das_top/*.sv; do
    case $file in
      */das_pkg.sv|*/band_tables_pkg.sv) ;;
      *) echo "$file" ;;
    esac
  done
}
models() {
  echo "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for macro in "$@"; do echo "$SRAM/$macro.v"; done
  echo "$CELLS/sg13g2_udp.v"
  echo "$CELLS/sg13g2_stdcell.v"
  echo "$BUILD/bench/tb/das_top_tb.sv"
  echo "$ROOT/tests/compare_derivative/probe.sv"
}
{
  echo "+define+FUNCTIONAL"
  rtl_sources "$BUILD/release/rtl" | grep -v '_4k\.sv$\|_1024x'
  models RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
} > "$BUILD/release.f"
{
  echo "+define+FUNCTIONAL"
  echo "+define+DAS_4K"
  if [ -n "$NETLIST" ]; then
    for file in $NETLIST; do echo "$file"; done
  else
    rtl_sources "$UNDER_TEST"
  fi
  models RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x16_c2_bm_bist
} > "$BUILD/test.f"

# Output ports that each side declares, as "LEVEL PORT" lines, with the derivative's levels named as
# release 2.0's. The probe's columns must name exactly these, so that no port goes uncompared.
declared() {
  for level in das_band das_top; do
    awk -v level=$level '
      $1 == "module" { name = $2; sub(/\(.*/, "", name); sub(/_4k$/, "", name); inside = (name == level) }
      inside && $1 == "output" {
        line = $0
        sub(/\/\/.*/, "", line)
        sub(/;.*/, "", line)
        gsub(/\[[^]]*\]|,/, " ", line)
        count = split(line, word, " ")
        for (i = 2; i <= count; i++) if (word[i] != "logic" && word[i] != "wire") print level, word[i]
      }
      inside && $1 == "endmodule" { inside = 0 }
    ' "$@"
  done | sort
}
declared "$BUILD/release/rtl/das_band/das_band.sv" "$BUILD/release/rtl/das_top/das_top.sv" > "$BUILD/release.ports"
if [ -n "$NETLIST" ]; then
  declared $NETLIST > "$BUILD/test.ports"
else
  declared "$UNDER_TEST/das_band/das_band_4k.sv" "$UNDER_TEST/das_top/das_top_4k.sv" > "$BUILD/test.ports"
fi
if ! cmp -s "$BUILD/release.ports" "$BUILD/test.ports"; then
  echo "compare-derivative: the two products declare different output ports"
  diff "$BUILD/release.ports" "$BUILD/test.ports" | sed 's/^/    /'
  exit 1
fi

# One simulation into FOLDER/core.txt and FOLDER/ring.txt. A crash, a missing verdict, an empty output
# file or columns that miss a port fail the run.
simulate() {
  side=$1
  test=$2
  case $side in
    release) label="reference"; cases=tests/cases ;;
    *) if [ -n "$NETLIST" ]; then label="netlist under test"; else label="RTL under test"; fi; cases=tests/cases_4k ;;
  esac
  folder=$BUILD/$test/$side
  mkdir -p "$folder"
  if ! $SIM_RUN $SIM_TOP derivative_probe $SIM_ARGS "$BUILD/$side.f" +test=$test +period_ns=8.000 \
       +cases=$cases +core="$folder/core.txt" +ring="$folder/ring.txt" > "$folder/bench.log" 2>&1; then
    echo "simulator error on the $label, see $folder/bench.log"
    return 1
  fi
  if ! grep -q "^BENCH \(PASS\|FAIL\)" "$folder/bench.log"; then
    echo "no bench verdict from the $label, see $folder/bench.log"
    return 1
  fi
  if [ ! -s "$folder/core.txt" ] || [ ! -s "$folder/ring.txt" ]; then
    echo "no outputs from the $label in $folder"
    return 1
  fi
  columns=$(cat "$folder/core.txt" "$folder/ring.txt" | awk '$1 != "ports" { next }
            $2 != "pins" && $2 != "ring_pins" { for (i = 3; i <= NF; i++) if ($i != "clock" && $i != "copy") \
            print ($2 ~ /band$/ ? "das_band" : "das_top"), $i }' | sort)
  if [ "$columns" != "$(cat "$BUILD/$side.ports")" ]; then
    echo "the probe's columns do not match the output ports of the $label"
    return 1
  fi
}

# The bench passes when its last verdict line is BENCH PASS and no BENCH FAIL came before it
last_verdict() {
  verdict_line=$(grep -h '^BENCH ' "$1" 2>/dev/null | tail -n 1 || true)
  echo "${verdict_line:-none}"
}

bench_passed() {
  [ "$(last_verdict "$1")" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$1"
}

echo "compare-derivative: $SOURCE against release $RELEASE${PATCH:+ with $PATCH}"
cd "$BUILD/bench"
status=0
for test in $RUNS; do
  rm -rf "${BUILD:?}/$test"
  verdict=FAIL
  set +e
  cases=$(python3 "$ROOT/tests/compare_derivative/cases.py" --root "$BUILD/bench" "$test" 2>&1)
  kind=$?
  set -e
  if [ $kind = 2 ]; then
    # Checked against the model alone, by the derivative's bench on its own case
    if message=$(simulate test "$test"); then
      bench_passed "$BUILD/$test/test/bench.log" && verdict=PASS
      message="$cases, checked against the model alone"
    fi
    [ "$verdict" = PASS ] || status=1
    echo "compare-derivative $test: $verdict, $message (bench: $(last_verdict "$BUILD/$test/test/bench.log") under test)"
    continue
  fi
  if [ $kind != 0 ]; then
    status=1
    echo "compare-derivative $test: FAIL, $cases"
    continue
  fi
  if message=$(simulate release "$test") && message=$(simulate test "$test"); then
    if message=$(python3 "$ROOT/tests/compare_derivative/compare_products.py" $OPTIONS "$BUILD/$test/release" \
                 "$BUILD/$test/test" 2>&1); then
      verdict=PASS
    fi
    if ! bench_passed "$BUILD/$test/release/bench.log" || ! bench_passed "$BUILD/$test/test/bench.log"; then
      verdict=FAIL
      message="a bench does not end in BENCH PASS, $message"
    fi
  fi
  [ "$verdict" = PASS ] || status=1
  bench="bench: $(last_verdict "$BUILD/$test/release/bench.log") on the reference,"
  bench="$bench $(last_verdict "$BUILD/$test/test/bench.log") under test"
  echo "compare-derivative $test: $verdict, $(echo "$message" | head -1) ($bench)"
  echo "$message" | tail -n +2 | sed 's/^/    /'
done
exit $status

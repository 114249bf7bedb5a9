#!/bin/sh
# Glitch power: copy 0's power and the top's own from a simulation of the assembled final netlists with
# cell and wire delays (typical corner), against the same simulation without delays, by unit and group on
# the whole workload run and on its steady window (shots 1 to 3).
# PNR, SIM_RUN, SIM_TOP, SIM_ARGS, SIM_SDF_ARGS, SIM_TCHK_ARGS, VCD_BEGIN_OPTION and VCD_END_OPTION come from
# tools/tools.mk (make glitch-power).
# GLITCH_BUILD names the build folder to measure (default build/), so that a variant in another worktree
# can be measured with this checkout's testbench and constraints; the results go to its glitch_power/.
# GLITCH_COPIES="1 2 3" also dumps those copies and gives each one's totals on both windows.
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${PNR:?PNR is not set, run through make}"
: "${SIM_RUN:?SIM_RUN is not set, run through make}"
: "${SIM_SDF_ARGS:?SIM_SDF_ARGS is not set, run through make}"
: "${SIM_TCHK_ARGS:?SIM_TCHK_ARGS is not set, run through make}"
: "${VCD_BEGIN_OPTION:?VCD_BEGIN_OPTION is not set, run through make}"
: "${VCD_END_OPTION:?VCD_END_OPTION is not set, run through make}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
SOURCE=$(cd "${GLITCH_BUILD:-$ROOT/build}" 2> /dev/null && pwd) || { echo "glitch-power: FAIL, no build folder"; exit 1; }
BUILD=$SOURCE/glitch_power
TEST=workload
TOOL=tests/glitch_power

# Four power sessions run side by side, at two threads each
export POWER_THREADS=${POWER_THREADS:-2}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
export TOP_NETLIST=$SOURCE/das_top/final.v BAND_NETLIST=$SOURCE/das_band/final.v
export TOP_SPEF=$SOURCE/das_top/parasitics/eco_typ.spef BAND_SPEF=$SOURCE/das_band/parasitics/eco_typ.spef
export CLOCK_ARRIVAL_TCL=${CLOCK_ARRIVAL_TCL:-/opt/signoff/sdc.tcl} TIMING_MODE=func
cd "$ROOT"
rm -rf "$BUILD"
mkdir -p "$BUILD"
for file in "$TOP_NETLIST" "$BAND_NETLIST" "$TOP_SPEF" "$BAND_SPEF" "$SOURCE/das_band/views/das_band_typ.lib" \
            "$SOURCE/signoff/das_band/power/instances.tsv" "$SOURCE/signoff/das_top/power/instances.tsv"; do
  [ -s "$file" ] || { echo "glitch-power: FAIL, no $file"; exit 1; }
done

# The dumps are large, so none is left behind
trap 'rm -f "$BUILD/zero.vcd" "$BUILD/delays.vcd"' EXIT

# Delays of the whole block, the copies with their own parasitics
if ! GLITCH_OUT=$BUILD TOP_SDC=$ROOT/constraints/das_top.sdc $PNR -exit -no_init $TOOL/sdf.tcl \
     > "$BUILD/sdf.log" 2>&1 || [ ! -s "$BUILD/block_typ.sdf" ]; then
  echo "glitch-power: FAIL, no delay file, see $BUILD/sdf.log"
  exit 1
fi

# Two simulations of the same run, each dumping copy 0 and the top's own nets, and the windows in each dump
"$ROOT/tests/latency/sources.sh" "$TOP_NETLIST $BAND_NETLIST" | grep -v das_top_tb.sv > "$BUILD/sources.f"
echo "$ROOT/tb/das_top_tb.sv" >> "$BUILD/sources.f"
echo "$ROOT/$TOOL/dump_probe.sv" >> "$BUILD/sources.f"
COPIES=${GLITCH_COPIES:-}
for run in zero delays; do
  words=
  [ -z "$COPIES" ] || words=+all_copies
  if [ $run = delays ]; then
    words="$words ${SIM_SDF_ARGS}dump_probe.bench.dut=$BUILD/block_typ.sdf $SIM_TCHK_ARGS $BUILD/timing_checks.txt"
  fi
  # shellcheck disable=SC2086
  if ! $SIM_RUN $SIM_TOP dump_probe $SIM_ARGS "$BUILD/sources.f" $words +test=$TEST +period_ns=8.000 \
       +dump="$BUILD/$run.vcd" > "$BUILD/$run.sim.log" 2>&1 || ! grep -q '^BENCH PASS' "$BUILD/$run.sim.log"; then
    echo "glitch-power: FAIL, the $run simulation did not pass the bench, see $BUILD/$run.sim.log"
    exit 1
  fi
  if ! python3 $TOOL/dump.py windows "$BUILD/$run.vcd" > "$BUILD/$run.windows.txt"; then
    echo "glitch-power: FAIL, no steady window in the $run dump, see above"
    exit 1
  fi
done

# Timing checks only report, so that a start-up violation leaves no unknown behind
checks=$(awk -F'\t' 'NR > 1 { count++; if ($1 > last) last = $1 } END { printf "%d %.1f", count, last / 1000 }' \
         "$BUILD/timing_checks.txt")
echo "glitch-power: timing check violations with delays: ${checks% *}, the last at ${checks#* } ns"

# Power from each dump: copy 0 on the partition's own netlist and parasitics, and the top's own logic
# on its netlist and parasitics with the copies as their views. The steady window comes from the
# dump that the session reads.
session() {
  run=$1
  level=$2
  copy=${3:-0}
  out=$BUILD/$run.$level
  [ "$copy" = 0 ] || out=$BUILD/$run.${level}_u$copy
  if [ "$level" = das_band ]; then
    set -- NETLIST="$BAND_NETLIST" SPEF="$BAND_SPEF" ACTIVITY_SCOPE=dump_probe/bench/dut/u_band$copy
  else
    set -- NETLIST="$TOP_NETLIST" SPEF="$TOP_SPEF" ACTIVITY_SCOPE=dump_probe/bench/dut BAND_VIEWS="$SOURCE/das_band/views"
  fi
  begin=$(awk '$1 == "steady_begin" { print $2 }' "$BUILD/$run.windows.txt")
  end=$(awk '$1 == "steady_end" { print $2 }' "$BUILD/$run.windows.txt")
  if ! env "$@" LEVEL="$level" SDC="$ROOT/constraints/$level.sdc" ACTIVITY="$BUILD/$run.vcd" \
       STEADY_BEGIN="$begin" STEADY_END="$end" POWER_OUT="$out" \
       $PNR -exit -no_init $TOOL/power.tcl > "$out.log" 2>&1; then
    echo "glitch-power: FAIL, no power of $level copy $copy from the $run dump, see $out.log"
    return 1
  fi
}

session zero das_band & zero_band=$!
session zero das_top & zero_top=$!
session delays das_band & delays_band=$!
session delays das_top & delays_top=$!
failed=0
wait $zero_band || failed=1
wait $zero_top || failed=1

# Register changes in the steady window, from the dump without delays
if [ $failed = 0 ]; then
  python3 $TOOL/dump.py changes "$BUILD/zero.vcd" dump_probe.bench.dut.u_band0 "$BUILD/zero.das_band.registers.tsv" \
      "$BUILD/zero.windows.txt" > "$BUILD/das_band.changes.tsv" & band_changes=$!
  python3 $TOOL/dump.py changes "$BUILD/zero.vcd" dump_probe.bench.dut "$BUILD/zero.das_top.registers.tsv" \
      "$BUILD/zero.windows.txt" > "$BUILD/das_top.changes.tsv" & top_changes=$!
  wait $band_changes || failed=1
  wait $top_changes || failed=1
fi
wait $delays_band || failed=1
wait $delays_top || failed=1

# The other copies, two sessions at a time
for copy in $COPIES; do
  session zero das_band "$copy" & zero_copy=$!
  session delays das_band "$copy" & delays_copy=$!
  wait $zero_copy || failed=1
  wait $delays_copy || failed=1
done
rm -f "$BUILD/zero.vcd" "$BUILD/delays.vcd"
[ $failed = 0 ] || exit 1
for copy in $COPIES; do
  python3 - "$BUILD" "$copy" <<'PY' || exit 1
import json
import sys

build, copy = sys.argv[1:]
figures = []
for window in ("whole", "steady"):
    for run in ("zero", "delays"):
        path = f"{build}/{run}.das_band_u{copy}.{window}.json"
        try:
            figures.append(json.load(open(path))["Total"]["total"] * 1e3)
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"glitch-power: FAIL, no total in {path}: {error}")
print(f"glitch-power: das_band copy {copy}: whole run {figures[0]:.3f} mW without delays, {figures[1]:.3f} with; "
      f"steady window {figures[2]:.3f} without, {figures[3]:.3f} with")
PY
done

python3 $TOOL/compare.py "$BUILD/zero.das_band.whole.json" "$BUILD/delays.das_band.whole.json" \
    "$BUILD/zero.das_top.whole.json" "$BUILD/delays.das_top.whole.json"
python3 $TOOL/breakdown.py "$BUILD" "$SOURCE"

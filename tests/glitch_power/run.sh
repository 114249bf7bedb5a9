#!/bin/sh
# Glitch power: copy 0's power and the top's own from a simulation of one product's assembled final
# netlists with cell and wire delays (typical corner), against the same simulation without delays, by unit
# and group on the whole workload run and on its steady window (shots 1 to 3).
# PNR, SIM_RUN, SIM_TOP, SIM_ARGS, SIM_SDF_ARGS, SIM_TCHK_ARGS, VCD_BEGIN_OPTION and VCD_END_OPTION come from
# tools/tools.mk (make glitch-power).
# GLITCH_BUILD names the build folder to measure (default build/), so that a variant in another worktree
# can be measured with this checkout's testbench and constraints; the results go to its glitch_power/, or
# the folder that GLITCH_FOLDER names. BAND_LEVEL and TOP_LEVEL name the product's levels (das_band and
# das_top), BAND_SRAM and TOP_SRAM their memories; the bench takes the defines of the top's design file.
# GLITCH_COPIES="1 2 3" also dumps those copies and gives each one's totals on both windows, and the
# block's once all four are measured.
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
BUILD=$SOURCE/${GLITCH_FOLDER:-glitch_power}
TEST=workload
TOOL=tests/glitch_power
export BAND_LEVEL=${BAND_LEVEL:-das_band} TOP_LEVEL=${TOP_LEVEL:-das_top}
BAND_SRAM=${BAND_SRAM:-RM_IHPSG13_1P_512x32_c2_bm_bist}
TOP_SRAM=${TOP_SRAM:-RM_IHPSG13_2P_512x16_c2_bm_bist}
export SRAMS="$BAND_SRAM $TOP_SRAM"

# Four power sessions run side by side, at two threads each
export POWER_THREADS=${POWER_THREADS:-2}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
export TOP_NETLIST=$SOURCE/$TOP_LEVEL/final.v BAND_NETLIST=$SOURCE/$BAND_LEVEL/final.v
export TOP_SPEF=$SOURCE/$TOP_LEVEL/parasitics/eco_typ.spef BAND_SPEF=$SOURCE/$BAND_LEVEL/parasitics/eco_typ.spef
export CLOCK_ARRIVAL_TCL=${CLOCK_ARRIVAL_TCL:-/opt/signoff/sdc.tcl} TIMING_MODE=func
cd "$ROOT"
rm -rf "$BUILD"
mkdir -p "$BUILD"
for file in "$TOP_NETLIST" "$BAND_NETLIST" "$TOP_SPEF" "$BAND_SPEF" "$SOURCE/$BAND_LEVEL/views/${BAND_LEVEL}_typ.lib" \
            "$SOURCE/signoff/$BAND_LEVEL/power/instances.tsv" "$SOURCE/signoff/$TOP_LEVEL/power/instances.tsv"; do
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
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  echo "+define+FUNCTIONAL"
  python3 -c 'import json, sys; [print(f"+define+{name}") for name in json.load(open(sys.argv[1]))["bench"].get("defines") or []]' \
      "designs/$TOP_LEVEL.json"
  echo "$TOP_NETLIST"
  echo "$BAND_NETLIST"
  echo "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$SRAM_MODELS/$BAND_SRAM.v"
  echo "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$SRAM_MODELS/$TOP_SRAM.v"
  echo "$CELL_MODELS/sg13g2_udp.v"
  echo "$CELL_MODELS/sg13g2_stdcell.v"
  echo "$ROOT/tb/das_top_tb.sv"
  echo "$ROOT/$TOOL/dump_probe.sv"
} > "$BUILD/sources.f"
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
  # the derivative's levels keep release 2.0's constraints
  if [ "$level" = "$BAND_LEVEL" ]; then
    set -- NETLIST="$BAND_NETLIST" SPEF="$BAND_SPEF" ACTIVITY_SCOPE=dump_probe/bench/dut/u_band$copy \
        SDC="$ROOT/constraints/das_band.sdc"
  else
    set -- NETLIST="$TOP_NETLIST" SPEF="$TOP_SPEF" ACTIVITY_SCOPE=dump_probe/bench/dut BAND_VIEWS="$SOURCE/$BAND_LEVEL/views" \
        SDC="$ROOT/constraints/das_top.sdc"
  fi
  begin=$(awk '$1 == "steady_begin" { print $2 }' "$BUILD/$run.windows.txt")
  end=$(awk '$1 == "steady_end" { print $2 }' "$BUILD/$run.windows.txt")
  if ! env "$@" LEVEL="$level" ACTIVITY="$BUILD/$run.vcd" \
       STEADY_BEGIN="$begin" STEADY_END="$end" POWER_OUT="$out" \
       $PNR -exit -no_init $TOOL/power.tcl > "$out.log" 2>&1; then
    echo "glitch-power: FAIL, no power of $level copy $copy from the $run dump, see $out.log"
    return 1
  fi
}

session zero "$BAND_LEVEL" & zero_band=$!
session zero "$TOP_LEVEL" & zero_top=$!
session delays "$BAND_LEVEL" & delays_band=$!
session delays "$TOP_LEVEL" & delays_top=$!
failed=0
wait $zero_band || failed=1
wait $zero_top || failed=1

# Register changes in the steady window, from the dump without delays
if [ $failed = 0 ]; then
  python3 $TOOL/dump.py changes "$BUILD/zero.vcd" dump_probe.bench.dut.u_band0 "$BUILD/zero.$BAND_LEVEL.registers.tsv" \
      "$BUILD/zero.windows.txt" > "$BUILD/$BAND_LEVEL.changes.tsv" & band_changes=$!
  python3 $TOOL/dump.py changes "$BUILD/zero.vcd" dump_probe.bench.dut "$BUILD/zero.$TOP_LEVEL.registers.tsv" \
      "$BUILD/zero.windows.txt" > "$BUILD/$TOP_LEVEL.changes.tsv" & top_changes=$!
  wait $band_changes || failed=1
  wait $top_changes || failed=1
fi
wait $delays_band || failed=1
wait $delays_top || failed=1

# The other copies, two sessions at a time
for copy in $COPIES; do
  session zero "$BAND_LEVEL" "$copy" & zero_copy=$!
  session delays "$BAND_LEVEL" "$copy" & delays_copy=$!
  wait $zero_copy || failed=1
  wait $delays_copy || failed=1
done
rm -f "$BUILD/zero.vcd" "$BUILD/delays.vcd"
[ $failed = 0 ] || exit 1
python3 $TOOL/compare.py --band-level "$BAND_LEVEL" --top-level "$TOP_LEVEL" \
    "$BUILD/zero.$BAND_LEVEL.whole.json" "$BUILD/delays.$BAND_LEVEL.whole.json" \
    "$BUILD/zero.$TOP_LEVEL.whole.json" "$BUILD/delays.$TOP_LEVEL.whole.json"
python3 $TOOL/breakdown.py --band-level "$BAND_LEVEL" --top-level "$TOP_LEVEL" "$BUILD" "$SOURCE"
python3 $TOOL/copies.py --band-level "$BAND_LEVEL" --top-level "$TOP_LEVEL" "$BUILD" 0 $COPIES

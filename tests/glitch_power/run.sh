#!/bin/sh
# Glitch power: copy 0's power and the top's own from a simulation of the assembled final netlists with
# cell and wire delays (typical corner), against the same simulation without delays.
# PNR, SIM_RUN, SIM_TOP, SIM_ARGS, SIM_SDF_ARGS and SIM_TCHK_ARGS come from tools/tools.mk (make glitch-power).
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${PNR:?PNR is not set, run through make}"
: "${SIM_RUN:?SIM_RUN is not set, run through make}"
: "${SIM_SDF_ARGS:?SIM_SDF_ARGS is not set, run through make}"
: "${SIM_TCHK_ARGS:?SIM_TCHK_ARGS is not set, run through make}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
BUILD=$ROOT/build/glitch_power
TEST=workload
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
export TOP_NETLIST=$ROOT/build/das_top/final.v BAND_NETLIST=$ROOT/build/das_band/final.v
export TOP_SPEF=$ROOT/build/das_top/parasitics/eco_typ.spef BAND_SPEF=$ROOT/build/das_band/parasitics/eco_typ.spef
export CLOCK_ARRIVAL_TCL=${CLOCK_ARRIVAL_TCL:-/opt/signoff/sdc.tcl} TIMING_MODE=func
cd "$ROOT"
rm -rf "$BUILD"
mkdir -p "$BUILD"
for file in "$TOP_NETLIST" "$BAND_NETLIST" "$TOP_SPEF" "$BAND_SPEF" "$ROOT/build/das_band/views/das_band_typ.lib"; do
  [ -s "$file" ] || { echo "glitch-power: FAIL, no $file"; exit 1; }
done

# Delays of the whole block, the copies with their own parasitics
if ! GLITCH_OUT=$BUILD TOP_SDC=$ROOT/constraints/das_top.sdc $PNR -exit -no_init tests/glitch_power/sdf.tcl \
     > "$BUILD/sdf.log" 2>&1 || [ ! -s "$BUILD/block_typ.sdf" ]; then
  echo "glitch-power: FAIL, no delay file, see $BUILD/sdf.log"
  exit 1
fi

# Two simulations of the same run, each dumping copy 0 and the top's own nets
"$ROOT/tests/latency/sources.sh" "$TOP_NETLIST $BAND_NETLIST" | grep -v das_top_tb.sv > "$BUILD/sources.f"
echo "$ROOT/tb/das_top_tb.sv" >> "$BUILD/sources.f"
echo "$ROOT/tests/glitch_power/dump_probe.sv" >> "$BUILD/sources.f"
for run in zero delays; do
  words=
  if [ $run = delays ]; then
    words="${SIM_SDF_ARGS}dump_probe.bench.dut=$BUILD/block_typ.sdf $SIM_TCHK_ARGS $BUILD/timing_checks.txt"
  fi
  # shellcheck disable=SC2086
  if ! $SIM_RUN $SIM_TOP dump_probe $SIM_ARGS "$BUILD/sources.f" $words +test=$TEST +period_ns=8.695 \
       +dump="$BUILD/$run.vcd" > "$BUILD/$run.sim.log" 2>&1 || ! grep -q '^BENCH PASS' "$BUILD/$run.sim.log"; then
    echo "glitch-power: FAIL, the $run simulation did not pass the bench, see $BUILD/$run.sim.log"
    exit 1
  fi
done

# Timing checks only report, so that a start-up violation leaves no unknown behind
checks=$(awk -F'\t' 'NR > 1 { count++; if ($1 > last) last = $1 } END { printf "%d %.1f", count, last / 1000 }' \
         "$BUILD/timing_checks.txt")
echo "glitch-power: timing check violations with delays: ${checks% *}, the last at ${checks#* } ns"

# Power from each dump: copy 0 on the partition's own netlist and parasitics, and the top's own logic
# on its netlist and parasitics with the copies as their views
for run in zero delays; do
  if ! LEVEL=das_band NETLIST=$BAND_NETLIST SPEF=$BAND_SPEF SDC=$ROOT/constraints/das_band.sdc \
       ACTIVITY=$BUILD/$run.vcd ACTIVITY_SCOPE=dump_probe/bench/dut/u_band0 POWER_OUT=$BUILD/$run.das_band.json \
       $PNR -exit -no_init tests/glitch_power/power.tcl > "$BUILD/$run.das_band.log" 2>&1; then
    echo "glitch-power: FAIL, no power of das_band from the $run dump, see $BUILD/$run.das_band.log"
    exit 1
  fi
  if ! LEVEL=das_top NETLIST=$TOP_NETLIST SPEF=$TOP_SPEF SDC=$ROOT/constraints/das_top.sdc \
       BAND_VIEWS=$ROOT/build/das_band/views \
       ACTIVITY=$BUILD/$run.vcd ACTIVITY_SCOPE=dump_probe/bench/dut POWER_OUT=$BUILD/$run.das_top.json \
       $PNR -exit -no_init tests/glitch_power/power.tcl > "$BUILD/$run.das_top.log" 2>&1; then
    echo "glitch-power: FAIL, no power of das_top from the $run dump, see $BUILD/$run.das_top.log"
    exit 1
  fi
  rm -f "$BUILD/$run.vcd"
done
python3 tests/glitch_power/compare.py "$BUILD/zero.das_band.json" "$BUILD/delays.das_band.json" \
    "$BUILD/zero.das_top.json" "$BUILD/delays.das_top.json"

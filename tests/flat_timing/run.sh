#!/bin/sh
# Flat timing of das_top and its four das_band copies with each level's extracted parasitics,
# in each mode at the slow, typical and fast corners. PNR comes from tools/tools.mk (make flat-timing).
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${PNR:?PNR is not set, run through make}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
TOP_NETLIST=${TOP_NETLIST:-$ROOT/build/das_top/final.v}
BAND_NETLIST=${BAND_NETLIST:-$ROOT/build/das_band/final.v}
TOP_PARASITICS=${TOP_PARASITICS:-$ROOT/build/signoff/das_top/parasitics}
BAND_PARASITICS=${BAND_PARASITICS:-$ROOT/build/signoff/das_band/parasitics}
MODES=${MODES:-func shift}
CORNERS=${CORNERS:-slow typ fast}
BUILD=${FLAT_BUILD:-$ROOT/build/flat_timing}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
export PDK_ROOT PLATFORM_DIR TOP_NETLIST BAND_NETLIST
export TOP_SDC=${TOP_SDC:-$ROOT/constraints/das_top.sdc}
export CLOCK_ARRIVAL_TCL=${CLOCK_ARRIVAL_TCL:-/opt/signoff/sdc.tcl}
cd "$ROOT"
mkdir -p "$BUILD"

# One session for each mode and corner
status=0
: > "$BUILD/verdicts.txt"
for mode in $MODES; do
  for corner in $CORNERS; do
    out=$BUILD/${mode}_$corner
    # sign-off names its parasitics after the kit's corners
    case $corner in
      slow) spef=slow_1p08V_125C.spef ;;
      typ) spef=typ_1p20V_25C.spef ;;
      fast) spef=fast_1p32V_m40C.spef ;;
      *) spef=$corner.spef ;;
    esac
    rm -rf "$out"
    mkdir -p "$out"
    if TIMING_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
       TOP_SPEF=$TOP_PARASITICS/$spef BAND_SPEF=$BAND_PARASITICS/$spef \
       $PNR -exit -no_init "$ROOT/tests/flat_timing/flat_timing.tcl" > "$out/timing.log" 2>&1; then
      :
    else
      status=1
    fi
    if [ -s "$out/verdict.txt" ]; then
      tee -a "$BUILD/verdicts.txt" < "$out/verdict.txt"
    else
      echo "FLAT $mode $corner: FAIL, no verdict, see $out/timing.log" | tee -a "$BUILD/verdicts.txt"
      tail -n 5 "$out/timing.log"
      status=1
    fi
  done
done
exit $status

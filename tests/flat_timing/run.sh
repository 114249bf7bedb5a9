#!/bin/sh
# Flat timing of a top and its four partition copies with each level's extracted parasitics,
# in each mode at the slow, typical and fast corners. PNR comes from tools/tools.mk (make flat-timing).
# BAND_LEVEL and TOP_LEVEL name the product's levels (das_band and das_top), BAND_SRAM and TOP_SRAM
# their memories.
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${PNR:?PNR is not set, run through make}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
export BAND_LEVEL=${BAND_LEVEL:-das_band} TOP_LEVEL=${TOP_LEVEL:-das_top}
export BAND_SRAM=${BAND_SRAM:-RM_IHPSG13_1P_512x32_c2_bm_bist} TOP_SRAM=${TOP_SRAM:-RM_IHPSG13_2P_512x16_c2_bm_bist}
TOP_NETLIST=${TOP_NETLIST:-$ROOT/build/$TOP_LEVEL/final.v}
BAND_NETLIST=${BAND_NETLIST:-$ROOT/build/$BAND_LEVEL/final.v}
TOP_PARASITICS=${TOP_PARASITICS:-$ROOT/build/signoff/$TOP_LEVEL/parasitics}
BAND_PARASITICS=${BAND_PARASITICS:-$ROOT/build/signoff/$BAND_LEVEL/parasitics}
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

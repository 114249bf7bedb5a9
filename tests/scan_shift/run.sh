#!/bin/sh
# Scan shift simulation through every chain of one product's partition and top netlists.
# SIM_RUN, SIM_TOP and SIM_ARGS come from tools/tools.mk, CELL_MODELS is the cell library's
# models without delays (make scan-shift). BAND_LEVEL and TOP_LEVEL name the product's levels
# (das_band and das_top), BAND_SRAM and TOP_SRAM their memories, and BAND_NETLIST, TOP_NETLIST
# and LEVELS may be set.
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIM_RUN:?SIM_RUN is not set, run through make}"
: "${SIM_TOP:?SIM_TOP is not set, run through make}"
: "${SIM_ARGS:?SIM_ARGS is not set, run through make}"
: "${CELL_MODELS:?CELL_MODELS is not set, run through make}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
BAND_LEVEL=${BAND_LEVEL:-das_band}
TOP_LEVEL=${TOP_LEVEL:-das_top}
BAND_SRAM=${BAND_SRAM:-RM_IHPSG13_1P_512x32_c2_bm_bist}
TOP_SRAM=${TOP_SRAM:-RM_IHPSG13_2P_512x16_c2_bm_bist}
BAND_NETLIST=${BAND_NETLIST:-$ROOT/build/$BAND_LEVEL/final.v}
TOP_NETLIST=${TOP_NETLIST:-$ROOT/build/$TOP_LEVEL/final.v}
LEVELS=${LEVELS:-$BAND_LEVEL $TOP_LEVEL}
BUILD=${SCAN_BUILD:-$ROOT/build/scan_shift}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$ROOT"

if [ ! -s "$CELL_MODELS" ]; then
  echo "scan-shift: FAIL, no cell models in $CELL_MODELS"
  exit 1
fi

# Scan flop instances of one netlist file that the chains must hold: every sg13g2_sdf* cell
# but the unused spare flip-flops (spare_*, clock on a tie net), which hold no chain place
scan_flops() {
  python3 "$ROOT/tests/scan_shift/scan_flops.py" "$1"
}

status=0
passed=""
for level in $LEVELS; do
  mkdir -p "$BUILD/$level"
  sources=$BUILD/$level/sources.f
  log=$BUILD/$level/shift.log

  case $level in
    "$BAND_LEVEL") netlists=$BAND_NETLIST ;;
    "$TOP_LEVEL") netlists="$TOP_NETLIST $BAND_NETLIST" ;;
    *) echo "scan-shift: unknown level $level"; exit 1 ;;
  esac
  missing=0
  for netlist in $netlists; do
    if [ ! -s "$netlist" ]; then
      echo "scan-shift $level: FAIL, no netlist $netlist"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    status=1
    continue
  fi

  # Flops that the chains must hold: the top's own and four copies of the partition's
  for netlist in $netlists; do
    echo "$level: $(basename "$(dirname "$netlist")")/$(basename "$netlist"):" \
      "$(python3 "$ROOT/tests/scan_shift/scan_flops.py" --describe "$netlist")"
  done
  if [ "$level" = "$TOP_LEVEL" ]; then
    flops=$(( $(scan_flops "$TOP_NETLIST") + 4 * $(scan_flops "$BAND_NETLIST") ))
    echo "+define+SCAN_TOP" > "$sources"
  else
    flops=$(scan_flops "$BAND_NETLIST")
    : > "$sources"
  fi
  echo "+define+SCAN_DUT=$level" >> "$sources"
  {
    echo "$CELL_MODELS"
    echo "$ROOT/tests/scan_shift/clock_gates.v"
    echo "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$SRAM/$BAND_SRAM.v"
    echo "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$SRAM/$TOP_SRAM.v"
    for netlist in $netlists; do echo "$netlist"; done
    echo "$ROOT/tests/scan_shift/scan_shift_tb.sv"
  } >> "$sources"

  if $SIM_RUN $SIM_TOP scan_shift_tb $SIM_ARGS "$sources" +flops=$flops > "$log" 2>&1 \
     && grep -q "^SCAN PASS" "$log"; then
    grep "^SCAN" "$log" | sed "s/^/$level: /"
    # Every scan flop shifted its pattern bit, those behind clock gates too
    if [ "$level" = "$TOP_LEVEL" ]; then own=$TOP_NETLIST; else own=$BAND_NETLIST; fi
    if gated=$(python3 "$ROOT/tests/scan_shift/gated_flops.py" "$own"); then
      echo "$level: own netlist: $gated, and every one shifted its pattern"
      passed="$passed $level"
    else
      echo "scan-shift $level: FAIL, $gated"
      status=1
    fi
  else
    echo "scan-shift $level: FAIL, see $log"
    grep "^SCAN\|rror" "$log" | head -30
    status=1
  fi
done

# The top's own flops in each chain, behind the four copies' share
band_log=$BUILD/$BAND_LEVEL/shift.log
top_log=$BUILD/$TOP_LEVEL/shift.log
if [ "$passed" = " $BAND_LEVEL $TOP_LEVEL" ]; then
  awk -v top="$TOP_LEVEL" 'FNR == 1 { file++ }
       /^SCAN chain/ { length_of[file, $3 + 0] = $4 }
       END {
         for (c = 0; c < 8; c++) {
           own = length_of[2, c] - 4 * length_of[1, c]
           printf "%s chain %d: 4 x %d partition flops and %d of the top\n", top, c, length_of[1, c], own
           if (own <= 0) bad = 1
         }
         exit bad
       }' "$band_log" "$top_log" || status=1
fi
exit $status

#!/bin/sh
# Scan shift simulation through every chain of the das_band and das_top netlists.
# SIM_RUN, SIM_TOP and SIM_ARGS come from tools/tools.mk, CELL_MODELS is the cell library's
# models without delays (make scan-shift). BAND_NETLIST, TOP_NETLIST and LEVELS may be set.
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIM_RUN:?SIM_RUN is not set, run through make}"
: "${SIM_TOP:?SIM_TOP is not set, run through make}"
: "${SIM_ARGS:?SIM_ARGS is not set, run through make}"
: "${CELL_MODELS:?CELL_MODELS is not set, run through make}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
BAND_NETLIST=${BAND_NETLIST:-$ROOT/build/das_band/final.v}
TOP_NETLIST=${TOP_NETLIST:-$ROOT/build/das_top/final.v}
LEVELS=${LEVELS:-das_band das_top}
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
    das_band) netlists=$BAND_NETLIST ;;
    das_top) netlists="$TOP_NETLIST $BAND_NETLIST" ;;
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
  if [ "$level" = das_top ]; then
    flops=$(( $(scan_flops "$TOP_NETLIST") + 4 * $(scan_flops "$BAND_NETLIST") ))
    echo "+define+SCAN_TOP" > "$sources"
  else
    flops=$(scan_flops "$BAND_NETLIST")
    : > "$sources"
  fi
  {
    echo "$CELL_MODELS"
    echo "$ROOT/tests/scan_shift/clock_gates.v"
    echo "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    echo "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$SRAM/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
    for netlist in $netlists; do echo "$netlist"; done
    echo "$ROOT/tests/scan_shift/scan_shift_tb.sv"
  } >> "$sources"

  if $SIM_RUN $SIM_TOP scan_shift_tb $SIM_ARGS "$sources" +flops=$flops > "$log" 2>&1 \
     && grep -q "^SCAN PASS" "$log"; then
    grep "^SCAN" "$log" | sed "s/^/$level: /"
    # Every scan flop shifted its pattern bit, those behind clock gates too
    if [ "$level" = das_top ]; then own=$TOP_NETLIST; else own=$BAND_NETLIST; fi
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
band_log=$BUILD/das_band/shift.log
top_log=$BUILD/das_top/shift.log
if [ "$passed" = " das_band das_top" ]; then
  awk 'FNR == 1 { file++ }
       /^SCAN chain/ { length_of[file, $3 + 0] = $4 }
       END {
         for (c = 0; c < 8; c++) {
           own = length_of[2, c] - 4 * length_of[1, c]
           printf "das_top chain %d: 4 x %d partition flops and %d of the top\n", c, length_of[1, c], own
           if (own <= 0) bad = 1
         }
         exit bad
       }' "$band_log" "$top_log" || status=1
fi
exit $status

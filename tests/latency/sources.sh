#!/bin/sh
# Argument file for the simulator: the RTL of das_top (or netlists) and the kit's SRAM and cell models.
# Usage: [PRODUCT=das_top|das_top_4k] tests/latency/sources.sh rtl|"NETLIST ..." > FILE
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${PDK_ROOT:?PDK_ROOT is not set}"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

echo "+define+FUNCTIONAL"
case ${PRODUCT:-das_top} in
  das_top) ;;
  das_top_4k) echo "+define+DAS_4K" ;;
  *) echo "sources.sh: unknown product ${PRODUCT}" >&2; exit 1 ;;
esac
if [ "$1" = rtl ]; then
  echo "$ROOT/rtl/common/das_pkg.sv"
  echo "$ROOT/rtl/das_band/band_tables_pkg.sv"
  for file in "$ROOT"/rtl/common/*.sv "$ROOT"/rtl/das_band/*.sv "$ROOT"/rtl/das_top/*.sv; do
    case $file in
      */das_pkg.sv|*/band_tables_pkg.sv) ;;
      *) echo "$file" ;;
    esac
  done
else
  for file in $1; do echo "$file"; done
fi
echo "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
echo "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
echo "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
echo "$SRAM/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
echo "$SRAM/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
echo "$SRAM/RM_IHPSG13_2P_1024x16_c2_bm_bist.v"
echo "$CELLS/sg13g2_udp.v"
echo "$CELLS/sg13g2_stdcell.v"
echo "$ROOT/tb/das_top_tb.sv"

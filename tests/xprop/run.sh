#!/bin/sh
# Four-state simulation of das_top: no control output of das_top or of its copies is unknown after reset.
# NETLIST="FILE ..." (das_top and das_band) simulates those netlists in place of the RTL, into XPROP_BUILD.
# PRODUCT=das_top_4k takes the 4,096-bin derivative (das_top_4k and das_band_4k) into build/xprop/das_top_4k.
# SIM_RUN, SIM_TOP and SIM_ARGS come from tools/tools.mk (make xprop).
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIM_RUN:?SIM_RUN is not set, run through make}"
: "${SIM_TOP:?SIM_TOP is not set, run through make}"
: "${SIM_ARGS:?SIM_ARGS is not set, run through make}"
PRODUCT=${PRODUCT:-das_top}
export PRODUCT
case $PRODUCT in
  das_top) BUILD=${XPROP_BUILD:-$ROOT/build/xprop} ;;
  das_top_4k) BUILD=${XPROP_BUILD:-$ROOT/build/xprop/$PRODUCT} ;;
  *) echo "xprop: unknown product $PRODUCT"; exit 1 ;;
esac
mkdir -p "$BUILD"
cd "$ROOT"

"$ROOT/tests/latency/sources.sh" "${NETLIST:-rtl}" > "$BUILD/sources.f"
echo "$ROOT/tests/xprop/xprop_tb.sv" >> "$BUILD/sources.f"

# each reset alone, in the middle of traffic
status=0
for test in rst ring_rst; do
  log=$BUILD/$test.log
  # the functional verdict is the bench's own and is only shown here
  if $SIM_RUN $SIM_TOP xprop_tb $SIM_ARGS "$BUILD/sources.f" +test=$test +period_ns=8.000 ${NETLIST:++netlist} > "$log" 2>&1 \
     && grep -q "^XPROP PASS" "$log"; then
    echo "xprop $PRODUCT $test: $(grep '^XPROP' "$log") ($(grep -m1 '^BENCH' "$log" || echo 'no bench verdict'))"
  else
    echo "xprop $PRODUCT $test: FAIL, see $log"
    grep "^XPROP\|ERROR" "$log" | head -20
    status=1
  fi
done
exit $status

#!/bin/sh
# Latency bench: sample broadcast and reference loop, on the RTL or on a flat netlist of das_top.
# VIEW=rtl (default) or VIEW=netlist with NETLIST="FILE ..." (das_top and das_band); probe names come from
# tests/latency/$VIEW/probes.svh. PRODUCT=das_top_4k takes the 4,096-bin derivative (das_top_4k and
# das_band_4k) into build/latency/das_top_4k.
# SIM_RUN, SIM_TOP and SIM_ARGS come from tools/tools.mk (make latency).
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIM_RUN:?SIM_RUN is not set, run through make}"
: "${SIM_TOP:?SIM_TOP is not set, run through make}"
: "${SIM_ARGS:?SIM_ARGS is not set, run through make}"
VIEW=${VIEW:-rtl}
PRODUCT=${PRODUCT:-das_top}
export PRODUCT
PROBES=$ROOT/tests/latency/$VIEW
TESTS="min_stagger bins1000"
case $PRODUCT in
  das_top) BUILD=${LATENCY_BUILD:-$ROOT/build/latency/$VIEW} ;;
  # the full-length run reaches every bank
  das_top_4k) BUILD=${LATENCY_BUILD:-$ROOT/build/latency/$PRODUCT/$VIEW}; TESTS="$TESTS bins4096" ;;
  *) echo "latency: unknown product $PRODUCT"; exit 1 ;;
esac
if [ ! -f "$PROBES/probes.svh" ]; then
  echo "latency: no probe file $PROBES/probes.svh for view $VIEW"
  exit 1
fi
mkdir -p "$BUILD"
cd "$ROOT"

if [ "$VIEW" = rtl ]; then
  "$ROOT/tests/latency/sources.sh" rtl > "$BUILD/sources.f"
else
  : "${NETLIST:?NETLIST is not set for view $VIEW}"
  "$ROOT/tests/latency/sources.sh" "$NETLIST" > "$BUILD/sources.f"
fi
echo "+incdir+$PROBES" >> "$BUILD/sources.f"
echo "$ROOT/tests/latency/latency_tb.sv" >> "$BUILD/sources.f"

# every stagger at 12 clocks: one bin with a 12-clock wrap, and 1000 bins back to back
status=0
for test in $TESTS; do
  log=$BUILD/$test.log
  if $SIM_RUN $SIM_TOP latency_tb $SIM_ARGS "$BUILD/sources.f" +test=$test +period_ns=8.000 > "$log" 2>&1 \
     && grep -q "^LATENCY PASS" "$log"; then
    grep "^LATENCY" "$log" | sed "s/^/$PRODUCT $VIEW $test: /"
  else
    echo "latency $PRODUCT $VIEW $test: FAIL, see $log"
    grep "^LATENCY\|ERROR" "$log" | head -20
    status=1
  fi
done
exit $status

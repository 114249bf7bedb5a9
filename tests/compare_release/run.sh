#!/bin/sh
# Every output of das_top and of its four das_band copies, clock by clock, against release 2.0's RTL
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIM_RUN:?SIM_RUN is not set, run through make}"
: "${SIM_TOP:?SIM_TOP is not set, run through make}"
: "${SIM_ARGS:?SIM_ARGS is not set, run through make}"

# Release 2.0's RTL is commit c4dfe21 with the repairs of configuration sets, which
# tests/compare_release/config_sets.patch applies. COMPARE_RELEASE=COMMIT takes another reference,
# and COMPARE_PATCH=COMMIT:PATH or a file applies another patch to it, or none if empty (release 1.3
# was 6aad8a1 with 7e987ec:eco/rtl.patch).
RELEASE=${COMPARE_RELEASE:-c4dfe21}
PATCH=${COMPARE_PATCH-tests/compare_release/config_sets.patch}
mkdir -p "${COMPARE_BUILD:-$ROOT/build/compare_release}"
BUILD=$(cd "${COMPARE_BUILD:-$ROOT/build/compare_release}" && pwd)
UNDER_TEST=$(cd "${COMPARE_RTL:-$ROOT/rtl}" && pwd)
NETLIST=${NETLIST:-}
OPTIONS=
BAD=
for flag in LATE_CORDIC LATE_GATE INVERTED_LIVE UNGATED_LIVE UNCHECKED_LIVE; do
  eval "value=\${$flag:-0}"
  if [ "$value" = 1 ]; then
    BAD="$BAD $flag"
  fi
done
if [ -n "$NETLIST" ]; then
  BUILD=$BUILD/netlist
  UNDER_TEST=$NETLIST
  # The layout flow stitches the ends of the scan chains to each copy's scan_e and to the top's scan_out,
  # which the RTL ties low, so both are left out
  OPTIONS="--ignore scan_e --ignore scan_out"
  if [ -n "$BAD" ]; then
    echo "compare-release:$BAD apply to RTL, not to NETLIST"
    exit 1
  fi
  for file in $NETLIST; do
    [ -s "$file" ] || { echo "compare-release: no netlist $file"; exit 1; }
  done
elif [ ! -s "$UNDER_TEST/das_top/das_top.sv" ] || [ ! -s "$UNDER_TEST/das_band/das_band.sv" ]; then
  echo "compare-release: no RTL of das_top and das_band in $UNDER_TEST"
  exit 1
fi
cd "$ROOT"
mkdir -p "$BUILD"

# Bench runs: both design files' lists, then the runs that neither list holds
RUNS=${COMPARE_RUNS:-$(python3 tests/compare_release/runs.py)}

# The reference from git
rm -rf "$BUILD/release"
tests/compare_release/reference.sh "$BUILD/release" "$RELEASE" "$PATCH"
REFERENCE="release $RELEASE${PATCH:+ with $PATCH}"

# Both sides run the same bench and cases. They and the RTL or netlists under test are copied first, so
# that an edit in the tree while the runs go on cannot reach one side alone.
SOURCE=$UNDER_TEST
rm -rf "$BUILD/bench" "$BUILD/test" "$BUILD/bad"
mkdir -p "$BUILD/bench/tb" "$BUILD/bench/tests"
cp tb/das_top_tb.sv "$BUILD/bench/tb/"
cp -r tests/cases "$BUILD/bench/tests/"
if [ -n "$NETLIST" ]; then
  mkdir -p "$BUILD/test"
  copies=
  number=0
  for file in $NETLIST; do
    number=$((number + 1))
    cp "$file" "$BUILD/test/$number.$(basename "$file")"
    copies="$copies $BUILD/test/$number.$(basename "$file")"
  done
  NETLIST=${copies# }
else
  copy=$BUILD/test
  if [ -n "$BAD" ]; then
    copy=$BUILD/bad
  fi
  mkdir -p "$copy"
  cp -r "$UNDER_TEST" "$copy/rtl"
  UNDER_TEST=$copy/rtl
fi

# A copy whose CORDIC outputs pass one more register. The copy's own unit is renamed and wrapped, so
# the delay does not depend on how the unit is built inside.
if [ "${LATE_CORDIC:-0}" = 1 ]; then
  sed -i 's/^module band_cordic\b/module band_cordic_on_time/' "$UNDER_TEST/das_band/band_cordic.sv"
  grep -q '^module band_cordic_on_time' "$UNDER_TEST/das_band/band_cordic.sv" \
    || { echo "compare-release: no module band_cordic in $UNDER_TEST/das_band/band_cordic.sv"; exit 1; }
  cat > "$UNDER_TEST/das_band/band_cordic_late.sv" <<'EOF'
module band_cordic
  import das_pkg::*;
#(
  parameter int BIN_W = 11
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [19:0] in_i,
  input  logic signed [19:0] in_q,
  input  bin_types#(BIN_W)::dec_tag_t in_tag,
  output logic               out_valid,
  output logic [15:0]        phase,
  output bin_types#(BIN_W)::dec_tag_t out_tag
);

  logic        on_time_valid;
  logic [15:0] on_time_phase;
  bin_types#(BIN_W)::dec_tag_t on_time_tag;

  band_cordic_on_time #(
    .BIN_W(BIN_W)
  ) u_on_time (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .in_tag(in_tag),
    .out_valid(on_time_valid),
    .phase(on_time_phase),
    .out_tag(on_time_tag)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      phase <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= on_time_valid;
      phase <= on_time_phase;
      out_tag <= on_time_tag;
    end
  end

endmodule
EOF
fi

# A copy in which every clock gate wrapper registers its enable once before the gate, so each gated
# bank loads one clock after its enable. The wrapper is renamed and wrapped, as the CORDIC above.
if [ "${LATE_GATE:-0}" = 1 ]; then
  sed -i 's/^module lib_clock_gate\b/module lib_clock_gate_on_time/' "$UNDER_TEST/common/lib_clock_gate.sv"
  grep -q '^module lib_clock_gate_on_time' "$UNDER_TEST/common/lib_clock_gate.sv" \
    || { echo "compare-release: no module lib_clock_gate in $UNDER_TEST/common/lib_clock_gate.sv"; exit 1; }
  cat > "$UNDER_TEST/common/lib_clock_gate_late.sv" <<'EOF'
module lib_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Starts low, so that the gates are closed, not unknown, before the first edge
  logic late_enable = 1'b0;

  always @(posedge clk) late_enable <= enable;

  lib_clock_gate_on_time u_on_time (
    .clk(clk),
    .enable(late_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

endmodule
EOF
fi

# A copy whose word-valid gate drops the live words instead of the others
if [ "${INVERTED_LIVE:-0}" = 1 ]; then
  sed -i 's/& (word_live | ~live_only);/\& (~word_live | ~live_only);/' "$UNDER_TEST/das_top/top_stream.sv"
  grep -q '(~word_live | ~live_only);' "$UNDER_TEST/das_top/top_stream.sv" \
    || { echo "compare-release: no LIVE_ONLY gate in $UNDER_TEST/das_top/top_stream.sv"; exit 1; }
fi

# A copy whose active LIVE_ONLY register hangs on the ungated clock instead of the apply's gated branch,
# so that it follows the staged set from the take on
if [ "${UNGATED_LIVE:-0}" = 1 ]; then
  file=$UNDER_TEST/das_top/top_front.sv
  count=$(grep -c -E "^ +live_only <= (1'b0|staged_live_only);" "$file" || true)
  [ "$count" = 2 ] || { echo "compare-release: no active LIVE_ONLY register in $file"; exit 1; }
  sed -i -E "/^ +live_only <= (1'b0|staged_live_only);/d" "$file"
  sed -i 's/^endmodule/  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      live_only <= 1'"'"'b0;\
    end else begin\
      live_only <= staged_live_only;\
    end\
  end\
\
endmodule/' "$file"
fi

# A copy in which LIVE_ONLY skips the check: the bit is kept from every set that crosses, refused or
# not, and takes force at the next shot end
if [ "${UNCHECKED_LIVE:-0}" = 1 ]; then
  file=$UNDER_TEST/das_top/top_front.sv
  count=$(grep -c -E "^ +live_only <= (1'b0|staged_live_only);" "$file" || true)
  [ "$count" = 2 ] || { echo "compare-release: no active LIVE_ONLY register in $file"; exit 1; }
  sed -i -E "/^ +live_only <= (1'b0|staged_live_only);/d" "$file"
  sed -i 's/^endmodule/  logic crossed_live_only;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      crossed_live_only <= 1'"'"'b0;\
      live_only <= 1'"'"'b0;\
    end else begin\
      if (set_taken) crossed_live_only <= set_live_only;\
      if (shot_end | apply) live_only <= crossed_live_only;\
    end\
  end\
\
endmodule/' "$file"
fi

# Argument files: packages first, then every other source of the folder, the kit's models, the bench
# and the probe
sources() {
  files="$1/common/das_pkg.sv $1/das_band/band_tables_pkg.sv"
  for file in "$1"/common/*.sv "$1"/das_band/*.sv "$1"/das_top/*.sv; do
    case $file in
      */das_pkg.sv|*/band_tables_pkg.sv) ;;
      *) files="$files $file" ;;
    esac
  done
  "$ROOT/tests/latency/sources.sh" "$files" | sed "s|^$ROOT/tb/das_top_tb.sv\$|$BUILD/bench/tb/das_top_tb.sv|"
  echo "$ROOT/tests/compare_release/compare_probe.sv"
}
sources "$BUILD/release/rtl" > "$BUILD/release.f"
if [ -n "$NETLIST" ]; then
  "$ROOT/tests/latency/sources.sh" "$NETLIST" | sed "s|^$ROOT/tb/das_top_tb.sv\$|$BUILD/bench/tb/das_top_tb.sv|" \
    > "$BUILD/test.f"
  echo "$ROOT/tests/compare_release/compare_probe.sv" >> "$BUILD/test.f"
else
  sources "$UNDER_TEST" > "$BUILD/test.f"
fi
grep -qFx "$BUILD/bench/tb/das_top_tb.sv" "$BUILD/release.f" && grep -qFx "$BUILD/bench/tb/das_top_tb.sv" "$BUILD/test.f" \
  || { echo "compare-release: the argument files do not name the copied bench"; exit 1; }

# Output ports that each side declares, as "LEVEL PORT" lines. The probe's columns must name exactly
# these, so that a port added to either level cannot go uncompared.
declared() {
  for level in das_band das_top; do
    awk -v level=$level '
      $1 == "module" { inside = ($2 == level || index($2, level "(") == 1) }
      inside && $1 == "output" {
        line = $0
        sub(/\/\/.*/, "", line)
        sub(/;.*/, "", line)
        gsub(/\[[^]]*\]|,/, " ", line)
        count = split(line, word, " ")
        for (i = 2; i <= count; i++) if (word[i] != "logic" && word[i] != "wire") print level, word[i]
      }
      inside && $1 == "endmodule" { inside = 0 }
    ' "$@"
  done | sort
}
declared "$BUILD/release/rtl/das_band/das_band.sv" "$BUILD/release/rtl/das_top/das_top.sv" > "$BUILD/release.ports"
if [ -n "$NETLIST" ]; then
  declared $NETLIST > "$BUILD/test.ports"
else
  declared "$UNDER_TEST/das_band/das_band.sv" "$UNDER_TEST/das_top/das_top.sv" > "$BUILD/test.ports"
fi

# One simulation. A crash, a missing verdict, an empty output file or columns that miss a port fail
# the run.
simulate() {
  side=$1
  test=$2
  case $side in
    release) label="reference" ;;
    *) if [ -n "$NETLIST" ]; then label="netlist under test"; else label="RTL under test"; fi ;;
  esac
  log=$BUILD/$test.$side.log
  outputs=$BUILD/$test.$side.txt
  rm -f "$outputs"
  if ! $SIM_RUN $SIM_TOP compare_probe $SIM_ARGS "$BUILD/$side.f" +test=$test +period_ns=8.000 \
       +outputs="$outputs" > "$log" 2>&1; then
    echo "simulator error on the $label, see $log"
    return 1
  fi
  if ! grep -q "^BENCH \(PASS\|FAIL\)" "$log"; then
    echo "no bench verdict from the $label, see $log"
    return 1
  fi
  if [ ! -s "$outputs" ]; then
    echo "no outputs from the $label in $outputs"
    return 1
  fi
  columns=$(awk '$1 != "ports" { exit } { for (i = 3; i <= NF; i++) if ($i != "clock" && $i != "copy") \
            print ($2 == "band" ? "das_band" : "das_top"), $i }' "$outputs" | sort)
  if [ "$columns" != "$(cat "$BUILD/$side.ports")" ]; then
    mismatch=$(echo "$columns" | diff - "$BUILD/$side.ports" \
               | sed -n 's/^< \(.*\)/\1 is no port/p; s/^> \(.*\)/\1 has no column/p' | paste -sd, - | sed 's/,/, /g')
    echo "the probe's columns do not match the output ports of the $label: $mismatch"
    return 1
  fi
}

# The bench passes when its last verdict line is BENCH PASS and no BENCH FAIL came before it
last_verdict() {
  verdict_line=$(grep -h '^BENCH ' "$1" 2>/dev/null | tail -n 1 || true)
  echo "${verdict_line:-none}"
}

bench_passed() {
  [ "$(last_verdict "$1")" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$1"
}

echo "compare-release: $SOURCE against $REFERENCE"
cd "$BUILD/bench"
status=0
for test in $RUNS; do
  rm -f "$BUILD/$test".*
  verdict=FAIL
  if message=$(simulate release "$test") && message=$(simulate test "$test"); then
    if message=$(python3 "$ROOT/tests/compare_release/compare.py" $OPTIONS \
                 "$BUILD/$test.release.txt" "$BUILD/$test.test.txt" 2>&1); then
      verdict=PASS
    fi
    if ! bench_passed "$BUILD/$test.test.log"; then
      verdict=FAIL
      message="the bench does not end in BENCH PASS under test, $message"
    fi
  fi
  [ "$verdict" = PASS ] || status=1
  bench="bench: $(last_verdict "$BUILD/$test.release.log") on the reference,"
  bench="$bench $(last_verdict "$BUILD/$test.test.log") under test"
  echo "compare-release $test: $verdict, $(echo "$message" | head -1) ($bench)"
  echo "$message" | tail -n +2 | sed 's/^/    /'
done
exit $status

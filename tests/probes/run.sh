#!/bin/sh
# Sign-off runs on configuration copies, for figures that the project's own configuration leaves out.
# They judge nothing: their verdicts are PARTIAL or FAIL by design, and the figures go to run records.
#   power-copies  the partition's power with the activity of each copy in turn (u_band0 to u_band3); the
#                 project's configuration takes band 0's for all four
#   density       the kit's density rules on one level's final GDS (LEVEL, default the partition), the main
#                 deck alone; the top's GDS holds the copies too
#   ir            the top's static drop fed at both strip ends and at the east end alone, each with the
#                 copies at their own run's power and at a given one (COPY_MW, default 38.97)
#   clock-pins    one register's clock-pin power in the timing engine of sign-off's power check (OpenROAD)
#                 and in the project's power session, on the kit's Liberty and on a run-time copy without
#                 the cell's default clock-pin group (judges nothing, like the rest)
# Usage: tests/probes/run.sh power-copies|density|ir|clock-pins [THREADS]
#   (make probe-power-copies, probe-density, probe-ir, probe-clock-pins, and their -4k forms)
# BAND_LEVEL and TOP_LEVEL name the product's levels (das_band and das_top), BAND_SRAM and TOP_SRAM
# their memories, and PROBE_BUILD the folder below build/ for the results (probe).
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
THREADS=${2:-4}
BAND_LEVEL=${BAND_LEVEL:-das_band}
TOP_LEVEL=${TOP_LEVEL:-das_top}
BAND_SRAM=${BAND_SRAM:-RM_IHPSG13_1P_512x32_c2_bm_bist}
TOP_SRAM=${TOP_SRAM:-RM_IHPSG13_2P_512x16_c2_bm_bist}
PROBE=build/${PROBE_BUILD:-probe}
OUT=$ROOT/$PROBE
cd "$ROOT"
mkdir -p "$OUT"

case ${1:-} in
  power-copies)
    status=0
    for copy in 0 1 2 3; do
      python3 - "$copy" "$PROBE" "$BAND_LEVEL" <<'PY'
import json
import sys

copy, out, level = sys.argv[1:]
design = json.load(open(f"designs/{level}.json"))
design["bench"]["instance"] = f"dut.u_band{copy}"
with open(f"{out}/{level}_u{copy}.json", "w") as stream:
    json.dump(design, stream, indent=1)
config = open(f"signoff/{level}.toml").read()
line = f'design = "designs/{level}.json"'
if line not in config:
    sys.exit(f"signoff/{level}.toml has no line {line}")
with open(f"{out}/power_u{copy}.toml", "w") as stream:
    stream.write(config.replace(line, f'design = "{out}/{level}_u{copy}.json"'))
PY
      log=$OUT/power_u$copy.log
      signoff run -j "$THREADS" "$PROBE/power_u$copy.toml" --only power --out "$PROBE/power_u$copy" > "$log" 2>&1 || true
      if grep -q '^PASS  power' "$log" && figure=$(grep -o 'power_mw=[0-9.]*' "$log"); then
        echo "probe power $BAND_LEVEL u_band$copy: $figure"
      else
        echo "probe power $BAND_LEVEL u_band$copy: FAIL, see $log"
        status=1
      fi
    done
    exit $status
    ;;
  density)
    level=${LEVEL:-$BAND_LEVEL}
    printf 'include = "signoff/%s.toml"\n[decks]\ndensity = true\nextra_rules = false\n' "$level" > "$OUT/${level}_density.toml"
    log=$OUT/density_$level.log
    signoff run -j "$THREADS" "$PROBE/${level}_density.toml" --only drc --out "$PROBE/${level}_density" > "$log" 2>&1 || true
    grep '^\(PASS\|FAIL\)  drc' "$log" || { echo "probe density: no drc verdict, see $log"; exit 1; }
    grep '^ *fail rule/' "$log" || true
    table=$(sed -n 's/^.*: \([A-Za-z0-9]* *Density % = .*\)$/\1/p' "$OUT/${level}_density/drc/density.log" 2>/dev/null || true)
    if [ "$(echo "$table" | grep -c 'Density %')" -lt 9 ]; then
      echo "probe density: no density table in $OUT/${level}_density/drc/density.log"
      exit 1
    fi
    echo "$table" | sed "s/^/probe density $level: /"
    ;;
  ir)
    copy_mw=${COPY_MW:-38.97}
    # East pins of each supply net from the top's final DEF: the single-shape ports east of the middle
    python3 - "$ROOT/build/$TOP_LEVEL/final.def" "$OUT" "$copy_mw" "$TOP_LEVEL" "$BAND_LEVEL" <<'PY'
import re
import sys

def_path, out, copy_mw, top, partition = sys.argv[1:]
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1))
pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
east = {}
for net in ("VDD", "VSS"):
    block = re.search(rf"- {net} \+ NET {net} .*?;", pins, re.S).group(0)
    points = []
    west = 0
    for port in block.split("+ PORT")[1:]:
        shapes = re.findall(r"\+ LAYER (\S+) ", port)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", port)
        if len(shapes) == 1 and place and int(place.group(1)) > width // 2:
            points.append((shapes[0], int(place.group(1)) / units, int(place.group(2)) / units))
        elif len(shapes) == 1 and place:
            west += 1
    # the straps end in a pin at each strip end, so both ends hold as many
    if not points or len(points) != west:
        sys.exit(f"probe ir: {len(points)} east pins of {net} in {def_path} against {west} west pins")
    east[net] = points

sources = "\n".join(
    f"sources.{net} = [" + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points) + "]"
    for net, points in east.items())
for name, power in (("both", ""), ("both_mw", f"macro_mw.{partition} = {copy_mw}\n"),
                    ("east", sources + "\n"), ("east_mw", sources + f"\nmacro_mw.{partition} = {copy_mw}\n")):
    with open(f"{out}/ir_{name}.toml", "w") as stream:
        stream.write(f'include = "signoff/{top}.toml"\n[power]\n{power}')
PY
    status=0
    for name in both both_mw east east_mw; do
      log=$OUT/ir_$name.log
      signoff run -v -j "$THREADS" "$PROBE/ir_$name.toml" --only ir --out "$PROBE/ir_$name" > "$log" 2>&1 || true
      if grep -q '^\(PASS\|FAIL\)  ir' "$log" && grep -q 'drop/VDD' "$log"; then
        grep 'drop/V\|power_mw\|ir_drop' "$log" | sed "s/^ */probe ir $name: /"
      else
        echo "probe ir $name: FAIL, no drop figures, see $log"
        status=1
      fi
    done
    exit $status
    ;;
  clock-pins)
    : "${PNR:?PNR is not set, run through make}"
    export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
    export DEF=$ROOT/build/$BAND_LEVEL/final.def SPEF=$ROOT/build/$BAND_LEVEL/parasitics/eco_typ.spef
    export SRAMS="$BAND_SRAM $TOP_SRAM"
    export FLOP=${FLOP:-u_phase.read_data\\[79\\]\$_DFF_P_}
    kit_lib=$PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    cell=sg13g2_sdfrbpq_1
    for file in "$DEF" "$SPEF" "$kit_lib"; do
      [ -s "$file" ] || { echo "probe clock-pins: FAIL, no $file"; exit 1; }
    done

    # The same Liberty without the internal_power group of the cell's CLK pin that has no 'when'
    python3 - "$kit_lib" "$cell" "$OUT/no_default.lib" <<'PY'
import re
import sys

source, cell, target = sys.argv[1:]
lines = open(source).read().split("\n")
kept = []
in_cell = in_clock = False
removed = 0
index = 0
while index < len(lines):
    line = lines[index]
    if re.match(r'\s*cell \("?' + cell + r'"?\)', line):
        in_cell = True
    elif in_cell and re.match(r"\s*cell \(", line):
        in_cell = False
    if in_cell and re.match(r"\s*pin \(", line):
        in_clock = re.match(r"\s*pin \(CLK\)", line) is not None
    if in_clock and re.match(r"\s*internal_power \(\) \{", line):
        depth = 0
        group = []
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        if not any("when" in text for text in group):
            removed += 1
            continue
        kept.extend(group)
        continue
    kept.append(line)
    index += 1
if removed != 1:
    sys.exit(f"probe clock-pins: {removed} default CLK groups in {cell}, expected 1")
open(target, "w").write("\n".join(kept))
PY

    status=0
    for engine in signoff project; do
      case $engine in
        signoff) command="openroad -no_splash -no_init -threads 1 -exit" ;;
        project) command="$PNR -no_init -exit" ;;
      esac
      for library in kit no_default; do
        case $library in
          kit) lib=$kit_lib ;;
          no_default) lib=$OUT/no_default.lib ;;
        esac
        for clock in running stopped; do
          density=0
          [ $clock = running ] && density=0.25
          out=$OUT/clock_pins_${engine}_${library}_$clock.json
          rm -f "$out"
          LIBERTY=$lib CLOCK_DENSITY=$density POWER_OUT=$out $command tests/probes/clock_pin_power.tcl \
              > "$out.log" 2>&1 || true
          # The report keeps the escapes of the cell's name, which JSON does not allow, so they are doubled
          if ! total=$(python3 -c 'import json, sys; print(json.loads(open(sys.argv[1]).read().replace("\\", "\\\\"))[0]["total"] * 1e6)' \
                       "$out" 2>/dev/null); then
            echo "probe clock-pins: FAIL, no power from $engine on $library, see $out.log"
            status=1
            continue
          fi
          eval "total_$clock=$total"
        done
        [ $status = 0 ] || continue
        echo "probe clock-pins: $engine engine, $library Liberty: $cell total $(printf '%.3f' "$total_running") uW," \
             "clock pin $(python3 -c "print(f'{$total_running - $total_stopped:.3f}')") uW"
      done
    done
    exit $status
    ;;
  *)
    echo "usage: tests/probes/run.sh power-copies|density|ir|clock-pins [THREADS]"
    exit 2
    ;;
esac

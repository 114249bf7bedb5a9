#!/bin/sh
# Sign-off runs on configuration copies, for figures that the project's own configuration leaves out.
# They judge nothing: their verdicts are PARTIAL or FAIL by design, and the figures go to run records.
#   power-copies  das_band's power with the activity of each copy in turn (u_band0 to u_band3); the
#                 project's configuration takes band 0's for all four
#   density       the kit's density rules on das_band's final GDS, the main deck alone
# Usage: tests/probes/run.sh power-copies|density [THREADS]   (from make probe-power-copies, probe-density)
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
THREADS=${2:-4}
OUT=$ROOT/build/probe
cd "$ROOT"
mkdir -p "$OUT"

case ${1:-} in
  power-copies)
    status=0
    for copy in 0 1 2 3; do
      python3 - "$copy" "$OUT" <<'PY'
import json
import sys

copy, out = sys.argv[1], sys.argv[2]
design = json.load(open("designs/das_band.json"))
design["bench"]["instance"] = f"dut.u_band{copy}"
with open(f"{out}/das_band_u{copy}.json", "w") as stream:
    json.dump(design, stream, indent=1)
config = open("signoff/das_band.toml").read()
line = 'design = "designs/das_band.json"'
if line not in config:
    sys.exit(f"signoff/das_band.toml has no line {line}")
with open(f"{out}/power_u{copy}.toml", "w") as stream:
    stream.write(config.replace(line, f'design = "build/probe/das_band_u{copy}.json"'))
PY
      log=$OUT/power_u$copy.log
      signoff run -j "$THREADS" "build/probe/power_u$copy.toml" --only power --out "build/probe/power_u$copy" > "$log" 2>&1 || true
      if grep -q '^PASS  power' "$log" && figure=$(grep -o 'power_mw=[0-9.]*' "$log"); then
        echo "probe power u_band$copy: $figure"
      else
        echo "probe power u_band$copy: FAIL, see $log"
        status=1
      fi
    done
    exit $status
    ;;
  density)
    printf 'include = "signoff/das_band.toml"\n[decks]\ndensity = true\nextra_rules = false\n' > "$OUT/das_band_density.toml"
    log=$OUT/density.log
    signoff run -j "$THREADS" build/probe/das_band_density.toml --only drc --out build/probe/band_density > "$log" 2>&1 || true
    grep '^\(PASS\|FAIL\)  drc' "$log" || { echo "probe density: no drc verdict, see $log"; exit 1; }
    grep '^ *fail rule/' "$log" || true
    table=$(sed -n 's/^.*: \([A-Za-z0-9]* *Density % = .*\)$/\1/p' "$OUT/band_density/drc/density.log" 2>/dev/null || true)
    if [ "$(echo "$table" | grep -c 'Density %')" -lt 9 ]; then
      echo "probe density: no density table in $OUT/band_density/drc/density.log"
      exit 1
    fi
    echo "$table" | sed 's/^/probe density: /'
    ;;
  *)
    echo "usage: tests/probes/run.sh power-copies|density [THREADS]"
    exit 2
    ;;
esac

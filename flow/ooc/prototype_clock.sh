#!/bin/sh
# One channel placed at its planned line with a global clock, for the clock-spread report.
# The prototype's other ports have no pins, so this run allows unconstrained I/O.
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/front/clock}
CHANNEL=${CHANNEL:-0}
mkdir -p "$OUT"

# netlist from the out-of-context run
test -f "$ROOT/build/front/ooc/front_prototype.json" || OUT=$ROOT/build/front/ooc "$ROOT/flow/ooc/prototype.sh"

python3 "$ROOT/scripts/place_lines.py" --prototype "$CHANNEL" -o "$OUT/lines_place.py"

HIT_PIN=$(sed -n "s/^LOCATE COMP \"hit_p\[$CHANNEL\]\" SITE \"\(.*\)\";/\1/p" "$ROOT/constraints/pins.lpf")
test -n "$HIT_PIN"
cat > "$OUT/prototype.lpf" <<LPF
LOCATE COMP "clk" SITE "N6";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 160 MHZ;
LOCATE COMP "hit" SITE "$HIT_PIN";
IOBUF PORT "hit" IO_TYPE=LVCMOS25;
LPF

LINE_CLOCK_REPORT="$OUT/line_clock_spread.json" \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed 1 \
  --json "$ROOT/build/front/ooc/front_prototype.json" \
  --lpf "$OUT/prototype.lpf" --lpf-allow-unconstrained \
  --pre-place "$OUT/lines_place.py" \
  --post-route "$ROOT/scripts/line_clock_spread.py" \
  --write "$OUT/front_prototype_routed.json" \
  --report "$OUT/report.json" \
  --log "$OUT/pnr.log"

python3 "$ROOT/scripts/check_line_placement.py" "$OUT/front_prototype_routed.json" --prototype "$CHANNEL"

#!/bin/sh
# Places all 32 delay lines with constraints/lines_place.py and reads them back.
# The parity load only keeps the taps alive, so the run is timed at the tdc clock.
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/front/all_lines}
mkdir -p "$OUT"

yosys -q -l "$OUT/synth.log" \
  -p "read_slang $ROOT/rtl/common/bergamot_pkg.sv $ROOT/rtl/front/ecp5_cells.sv $ROOT/rtl/front/tdc_line.sv $ROOT/flow/ooc/all_lines.sv --top all_lines" \
  -p "synth_ecp5 -nowidelut -top all_lines -json $OUT/all_lines.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --freq 120 --placer static --seed 1 \
  --json "$OUT/all_lines.json" \
  --pre-place "$ROOT/constraints/lines_place.py" \
  --write "$OUT/all_lines_routed.json" \
  --log "$OUT/pnr.log"

python3 "$ROOT/scripts/check_line_placement.py" "$OUT/all_lines_routed.json"

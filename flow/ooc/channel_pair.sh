#!/bin/sh
# One channel and its latency buffer out of context, the line at channel 0 and
# the EBR bound far from it, as in the whole design (SEEDS, default 1)
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/front/pair}
mkdir -p "$OUT"

RTL="$ROOT/rtl/common/bergamot_pkg.sv $ROOT/rtl/front/tdc_front_pkg.sv $ROOT/rtl/front/ecp5_cells.sv
     $ROOT/rtl/common/sync_bits.sv $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/secded.sv
     $ROOT/rtl/common/block_ram.sv $ROOT/rtl/front/tdc_line.sv $ROOT/rtl/front/tdc_encoder.sv
     $ROOT/rtl/front/edge_pairing.sv $ROOT/rtl/front/tdc_channel.sv $ROOT/rtl/evt/latency_buffer.sv
     $ROOT/flow/ooc/channel_pair.sv"

yosys -q -l "$OUT/synth.log" -p "read_slang $(echo $RTL) --top channel_pair" \
  -p "synth_ecp5 -nowidelut -top channel_pair -json $OUT/channel_pair.json"

# The line script names the prototype's cells from the top, here they sit under front.
python3 "$ROOT/scripts/place_lines.py" --prototype 0 -o "$OUT/lines_place.py"
sed -i 's/^PATTERN = r"\^line/PATTERN = r"^front\\.line/' "$OUT/lines_place.py"
grep -q '^PATTERN = r"^front' "$OUT/lines_place.py"

cat "$OUT/lines_place.py" - > "$OUT/pre_place.py" <<'PY'

# the buffer's EBR in the first DP16KD site at column 60 or beyond, row 30 or beyond
far = None
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        if loc.x >= 60 and loc.y >= 30 and (far is None or (loc.x, loc.y) < far[1]):
            far = (bel, (loc.x, loc.y))
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        ctx.bindBel(far[0], cell, STRENGTH_USER)
PY

cat > "$OUT/channel_pair.sdc" <<'SDC'
create_clock -period 6.250 -name clk [get_ports clk]
create_clock -period 8.333 -name clk_evt [get_ports clk_evt]
SDC

# every seed runs, and the script fails if any misses a clock
status=0
for seed in ${SEEDS:-1}; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
    --json "$OUT/channel_pair.json" --sdc "$OUT/channel_pair.sdc" --pre-place "$OUT/pre_place.py" \
    --report "$OUT/report_$seed.json" --log "$OUT/pnr_$seed.log" > /dev/null 2>&1 || status=1
  echo "seed $seed: $(grep "Max frequency for clock" "$OUT/pnr_$seed.log" | tail -2 | tr -s ' ' | tr '\n' ' ')"
done
exit $status

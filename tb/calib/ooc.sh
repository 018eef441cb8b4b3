#!/bin/sh
# Calibration units alone: synthesis as in flow/synth.ys, packing, split by block and
# timing with nextpnr --out-of-context on seeds 1 and 2
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
TOP=${TOP:-density_engine}
ENGINES=${ENGINES:-4}
OUT=${OUT:-$ROOT/build/calib_ooc/$TOP}
SEEDS=${SEEDS:-"1 2"}
PNR=${PNR:-1}
mkdir -p "$OUT"

case "$TOP" in
  density_engine)
    RTL="rtl/front/ecp5_cells.sv rtl/common/secded.sv rtl/common/block_ram.sv rtl/calib/stream_select.sv rtl/calib/engine_ram.sv
         rtl/calib/density_engine.sv"
    PARAMETERS="-G ENGINES=$ENGINES"
    CLOCKS='ctx.addClock("clk", 120)'
    ;;
  pulser)
    RTL="rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/crossing_reset.sv
         rtl/common/cdc_transaction.sv rtl/common/cdc_config.sv rtl/calib/pulser.sv"
    PARAMETERS="-G ENGINES=4"
    CLOCKS='ctx.addClock("clk_pulser", 166)
ctx.addClock("clk_evt", 120)
ctx.addClock("clk_reg", 66)'
    ;;
  bergamot_top)
    # Whole design with the two units kept as modules of their own, so that
    # no cell of the register block is charged to them by name
    cd "$ROOT"
    sed -e 's/^read_slang /read_slang --best-effort-hierarchy /' \
        -e '/-run :map_gates/i setattr -mod -set keep_hierarchy 1 pulser$* density_engine$*' \
        -e "s#build/flow/#$OUT/#g" flow/synth.ys > "$OUT/synth.ys"
    yosys -q -l "$OUT/synth.log" -s "$OUT/synth.ys"
    python3 tb/calib/calib_split.py "$OUT/synth.json" --kept | tee "$OUT/split.txt"
    exit 0
    ;;
  *)
    echo "ooc.sh: unknown TOP $TOP" >&2
    exit 1
    ;;
esac

# Synthesis with the steps and keep attributes of flow/synth.ys
cd "$ROOT"
sed -e "s#^read_slang .*#read_slang --unroll-limit=200000 $PARAMETERS $(echo $RTL) --top $TOP#" \
    -e "s#bergamot_top#$TOP#g" -e "s#build/flow/#$OUT/#g" flow/synth.ys > "$OUT/synth.ys"
yosys -q -l "$OUT/synth.log" -s "$OUT/synth.ys"
python3 scripts/open_carry_ends.py "$OUT/synth.json" "$OUT/$TOP.json"
python3 tb/calib/calib_split.py "$OUT/$TOP.json" --top "$TOP" | tee "$OUT/split.txt"

printf '%s\n' "$CLOCKS" > "$OUT/clocks.py"
DEVICE="--85k --package CABGA554 --speed 8 --out-of-context"
nextpnr-ecp5 $DEVICE --json "$OUT/$TOP.json" --pack-only -q -l "$OUT/pack.log"
grep -E "TRELLIS_(COMB|FF)|DP16KD|MULT18X18D" "$OUT/pack.log"
[ "$PNR" = 1 ] || exit 0

# Timing. Every seed runs, and the script fails at the end if any seed missed.
FAILED=""
for SEED in $SEEDS; do
  nextpnr-ecp5 $DEVICE --placer static --seed "$SEED" --pre-pack "$OUT/clocks.py" \
    --json "$OUT/$TOP.json" --report "$OUT/report_$SEED.json" \
    -q -l "$OUT/pnr_$SEED.log" || FAILED="$FAILED $SEED"
  python3 -c 'import json, sys
for clock, fmax in json.load(open(sys.argv[1]))["fmax"].items():
    print("seed %s: %s %.2f MHz (aim %.0f)" % (sys.argv[2], clock, fmax["achieved"], fmax["constraint"]))' \
    "$OUT/report_$SEED.json" "$SEED" || FAILED="$FAILED $SEED"
done

if [ -n "$FAILED" ]; then
  echo "ooc.sh: $TOP failed on seeds$FAILED" >&2
  exit 1
fi

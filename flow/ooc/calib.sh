#!/bin/sh
# Out-of-context synthesis, placement and routing of the code-density engines
# (TOP=density_engine, evt, ENGINES=1 or 4 on one sequencer) or the pulser
# (TOP=pulser, pulser and evt), a third above their clocks, on seeds 1 and 2
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
TOP=${TOP:-density_engine}
ENGINES=${ENGINES:-1}
OUT=${OUT:-$ROOT/build/calib/$TOP}
SEEDS=${SEEDS:-"1 2"}
mkdir -p "$OUT"

case "$TOP" in
  density_engine)
    RTL="$ROOT/rtl/front/ecp5_cells.sv $ROOT/rtl/common/secded.sv $ROOT/rtl/common/block_ram.sv
         $ROOT/rtl/calib/stream_select.sv $ROOT/rtl/calib/engine_ram.sv $ROOT/rtl/calib/density_engine.sv"
    FREQ=120
    ;;
  pulser)
    RTL="$ROOT/rtl/common/sync_bits.sv $ROOT/rtl/common/cdc_transaction.sv $ROOT/rtl/common/cdc_config.sv
         $ROOT/rtl/calib/pulser.sv"
    FREQ=166
    ;;
  *)
    echo "calib.sh: unknown TOP $TOP" >&2
    exit 1
    ;;
esac

PARAMETERS=""
if [ "$TOP" = density_engine ]; then
  PARAMETERS="-G ENGINES=$ENGINES"
fi

yosys -q -l "$OUT/synth.log" -p "read_slang $PARAMETERS $(echo $RTL) --top $TOP" \
  -p "synth_ecp5 -nowidelut -top $TOP -json $OUT/$TOP.json" \
  -p "tee -q -o $OUT/synth_stat.txt stat"

# The pulser has two clocks. The evt side is timed at 120 MHz through the
# constraint file, the pulser clock at the command-line frequency.
PRE=""
if [ "$TOP" = pulser ]; then
  cat > "$OUT/clocks.py" <<'PY'
ctx.addClock("clk_pulser", 166)
ctx.addClock("clk_evt", 120)
PY
  PRE="--pre-pack $OUT/clocks.py"
fi

# Every seed runs, and the script fails at the end if any seed missed timing.
FAILED=""
for SEED in $SEEDS; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --freq "$FREQ" --placer static --seed "$SEED" $PRE \
    --json "$OUT/$TOP.json" \
    --write "$OUT/${TOP}_routed_$SEED.json" \
    --report "$OUT/report_$SEED.json" \
    --log "$OUT/pnr_$SEED.log" || FAILED="$FAILED $SEED"
  grep "Max frequency" "$OUT/pnr_$SEED.log" | tail -n 2
done

if [ -n "$FAILED" ]; then
  echo "calib.sh: $TOP failed on seeds$FAILED" >&2
  exit 1
fi

#!/bin/sh
# Out-of-context synthesis, placement and routing of one front-end channel
# (TOP=front_prototype: line, encoder and pairing; TOP=tdc_channel: the whole channel)
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/front/ooc}
FREQ=${FREQ:-160}
TOP=${TOP:-front_prototype}
mkdir -p "$OUT"

RTL="$ROOT/rtl/common/bergamot_pkg.sv $ROOT/rtl/front/tdc_front_pkg.sv $ROOT/rtl/front/ecp5_cells.sv
     $ROOT/rtl/common/sync_bits.sv $ROOT/rtl/front/tdc_line.sv $ROOT/rtl/front/tdc_encoder.sv
     $ROOT/rtl/front/edge_pairing.sv $ROOT/rtl/front/tdc_channel.sv $ROOT/flow/ooc/front_prototype.sv"

yosys -q -l "$OUT/synth.log" -p "read_slang $(echo $RTL) --top $TOP" \
  -p "synth_ecp5 -nowidelut -top $TOP -json $OUT/$TOP.json" \
  -p "tee -q -o $OUT/synth_stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --freq "$FREQ" --placer static --seed 1 \
  --json "$OUT/$TOP.json" \
  --write "$OUT/${TOP}_routed.json" \
  --report "$OUT/report.json" \
  --log "$OUT/pnr.log" \
  $PNR_EXTRA

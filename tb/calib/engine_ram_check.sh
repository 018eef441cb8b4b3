#!/bin/sh
# engine_ram as synthesized, with the block RAM model of tb/top, against its RTL
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/calib/engine_ram}
RAM=${RAM:-$ROOT/rtl/calib/engine_ram.sv}
mkdir -p "$OUT"

yosys -q -l "$OUT/synth.log" \
  -p "read_slang -G ADDRESS_BITS=11 $ROOT/rtl/front/ecp5_cells.sv $ROOT/rtl/common/block_ram.sv $RAM --top engine_ram" \
  -p "synth_ecp5 -nowidelut -top engine_ram" \
  -p "rename engine_ram engine_ram_gate" \
  -p "write_verilog -noattr -selected $OUT/engine_ram_gate.v"

iverilog -g2012 -o "$OUT/bench" -s engine_ram_tb \
  "$ROOT/tb/top/ecp5_ram_sim.sv" "$OUT/engine_ram_gate.v" "$RAM" "$ROOT/tb/calib/engine_ram_tb.sv" \
  > "$OUT/build.log" 2>&1 || { cat "$OUT/build.log"; echo "FAIL engine_ram_check: build"; exit 1; }
vvp "$OUT/bench" | tee "$OUT/run.log"
grep -q "^PASS" "$OUT/run.log"

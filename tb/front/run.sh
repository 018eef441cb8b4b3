#!/bin/sh
# Lint the front end and run its unit testbench and the cross-check against the model
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/front/tb}
RTL_DIR=${RTL_DIR:-$ROOT/rtl/front}
mkdir -p "$OUT"

PACKAGES="$ROOT/rtl/common/bergamot_pkg.sv $RTL_DIR/tdc_front_pkg.sv"
RTL="$ROOT/rtl/common/sync_bits.sv $RTL_DIR/tdc_line.sv $RTL_DIR/tdc_encoder.sv
     $RTL_DIR/edge_pairing.sv $RTL_DIR/coarse_counter.sv $RTL_DIR/tdc_channel.sv"

for top in tdc_channel coarse_counter; do
  verilator --lint-only -Wall "$ROOT/tb/front/front_lint.vlt" --top-module $top \
    $PACKAGES $RTL_DIR/ecp5_cells.sv $RTL
done
verilator --lint-only -Wall -DBERGAMOT_SIM_LINE "$ROOT/tb/front/front_lint.vlt" \
  --top-module tdc_channel $PACKAGES $RTL

verilator --binary --timing -DBERGAMOT_SIM_LINE -Wno-fatal --assert \
  --Mdir "$OUT/obj" --top-module tb_front -o tb_front \
  $PACKAGES $RTL "$ROOT/tb/front/tb_front.sv" "$ROOT/tb/front/line_stub.cpp" > "$OUT/build.log"

"$OUT/obj/tb_front" | tee "$OUT/tb_front.log"
grep -q "^PASS tb_front" "$OUT/tb_front.log"
if grep -q "^FAIL\|%Error" "$OUT/tb_front.log"; then exit 1; fi

# encoder and pairing against the model's own, on random and line-model vectors
MODEL=$OUT/model
make --no-print-directory -C "$ROOT" -f model/front.mk FRONT_BUILD="$MODEL" "$MODEL/libbergamot_front.a" > "$OUT/model.log"

verilator --cc --exe --build -Wno-fatal --assert --Mdir "$OUT/obj_cross" --top-module cross_bench \
  -o cross_check -CFLAGS "-std=c++17 -I$ROOT/model/include" \
  $PACKAGES "$RTL_DIR/tdc_encoder.sv" "$RTL_DIR/edge_pairing.sv" "$ROOT/tb/front/cross_bench.sv" \
  "$ROOT/tb/front/cross_check.cpp" "$MODEL/libbergamot_front.a" > "$OUT/build_cross.log"

for seed in ${CROSS_SEEDS:-1 2 3 4}; do
  "$OUT/obj_cross/cross_check" --seed "$seed" | tee "$OUT/cross_check_$seed.log"
  grep -q "^PASS cross_check" "$OUT/cross_check_$seed.log"
done

# synthesis view of the line against the tool's own ECP5 cell models
CELLS=$(yosys-config --datdir)/lattice
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$CELLS" \
  --Mdir "$OUT/obj_cells" --top-module tb_line_cells -o tb_line_cells \
  "$ROOT/rtl/common/bergamot_pkg.sv" "$RTL_DIR/tdc_line.sv" "$ROOT/tb/front/tb_line_cells.sv" \
  "$CELLS/ccu2c_sim.vh" "$CELLS/common_sim.vh" > "$OUT/build_cells.log"

"$OUT/obj_cells/tb_line_cells" | tee "$OUT/tb_line_cells.log"
grep -q "^PASS tb_line_cells" "$OUT/tb_line_cells.log"

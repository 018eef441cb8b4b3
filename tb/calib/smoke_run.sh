#!/bin/sh
# Bring-up testbenches of the pulser and the engines in Verilator. Each case
# must print PASS, and each +plant case must fail.
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/calib/smoke}
mkdir -p "$OUT"
FAILED=0

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module smoke_pulser_tb -Mdir "$OUT/pulser" \
  "$ROOT/rtl/common/sync_bits.sv" "$ROOT/rtl/common/cdc_transaction.sv" "$ROOT/rtl/common/cdc_config.sv" \
  "$ROOT/rtl/calib/pulser.sv" "$ROOT/tb/calib/smoke_pulser_tb.sv" -o smoke > "$OUT/pulser.log" 2>&1

for ENGINES in 1 4; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module smoke_engine_tb -Mdir "$OUT/engine_$ENGINES" \
    +define+ENGINES=$ENGINES +define+UNIT=$((ENGINES - 1)) \
    "$ROOT/rtl/common/secded.sv" "$ROOT/rtl/common/block_ram.sv" "$ROOT/rtl/calib/stream_select.sv" "$ROOT/rtl/calib/engine_ram.sv" \
    "$ROOT/rtl/calib/density_engine.sv" \
    "$ROOT/tb/calib/smoke_engine_tb.sv" -o smoke > "$OUT/engine_$ENGINES.log" 2>&1
done

check() {
  NAME=$1
  WANT=$2
  shift 2
  if "$@" > "$OUT/run.log" 2>&1 && grep -q "^PASS" "$OUT/run.log"; then GOT=PASS; else GOT=FAIL; fi
  echo "$NAME: $GOT"
  if [ "$GOT" != "$WANT" ]; then FAILED=1; fi
}

check "pulser" PASS "$OUT/pulser/smoke"
check "pulser +plant" FAIL "$OUT/pulser/smoke" +plant
check "pulser +stuck_enable" FAIL "$OUT/pulser/smoke" +stuck_enable
check "pulser +interval_writes" PASS "$OUT/pulser/smoke" +interval_writes
for ENGINES in 1 4; do
  for CASE in "" +faults +gappy +biased +all "+all +faults"; do
    check "engines $ENGINES $CASE" PASS "$OUT/engine_$ENGINES/smoke" $CASE
  done
  check "engines $ENGINES +plant" FAIL "$OUT/engine_$ENGINES/smoke" +plant
done

exit $FAILED

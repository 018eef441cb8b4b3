#!/bin/sh
# Synthesize one channel back end and check its EBR and multiplier counts
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/evt/synth}
mkdir -p "$out"
cd "$root"

check() {
  stat=$1
  ebr=$(awk '$2 == "DP16KD" || $2 == "PDPW16KD" {n += $1} END {print n + 0}' "$stat")
  mult=$(awk '$2 == "MULT18X18D" {n += $1} END {print n + 0}' "$stat")
  lut=$(awk '$2 == "LUT4" {n = $1} END {print n + 0}' "$stat")
  echo "EBR $ebr MULT18X18D $mult LUT4 $lut"
  if [ "$ebr" -ne 2 ] || [ "$mult" -ne 3 ]; then
    echo "FAIL: one channel needs 2 EBR (latency buffer, table) and 3 MULT18X18D"
    return 1
  fi
}

yosys -q -l "$out/channel_backend.log" \
  -p "read_slang rtl/common/bergamot_pkg.sv rtl/common/secded.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/evt/latency_buffer.sv rtl/evt/matcher.sv rtl/evt/channel_lookup.sv rtl/evt/channel_backend.sv --top channel_backend" \
  -p "synth_ecp5 -top channel_backend" \
  -p "tee -q -o $out/channel_backend_stat.txt stat"

# A stat without the cells must fail the check
grep -v -E "DP16KD|MULT18X18D" "$out/channel_backend_stat.txt" > "$out/stripped_stat.txt"
if check "$out/stripped_stat.txt" > /dev/null; then
  echo "FAIL: check passes a stat without EBR or multipliers"
  exit 1
fi

check "$out/channel_backend_stat.txt"
echo "PASS synth_check"

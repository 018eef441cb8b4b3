#!/bin/sh
# Synthesize one channel back end and one shared lookup, and check their EBR and multiplier counts
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/evt/synth}
mkdir -p "$out"
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}

common="rtl/front/ecp5_cells.sv rtl/common/bergamot_pkg.sv rtl/common/secded.sv rtl/common/block_ram.sv"
common="$common rtl/common/sync_bits.sv rtl/common/reset_sync.sv"

# check STAT EBR MULT: the counts a stat must show
check() {
  stat=$1
  ebr=$(awk '$2 == "DP16KD" || $2 == "PDPW16KD" {n += $1} END {print n + 0}' "$stat")
  mult=$(awk '$2 == "MULT18X18D" {n += $1} END {print n + 0}' "$stat")
  lut=$(awk '$2 == "LUT4" {n = $1} END {print n + 0}' "$stat")
  ccu=$(awk '$2 == "CCU2C" {n = $1} END {print n + 0}' "$stat")
  ff=$(awk '$2 == "TRELLIS_FF" {n = $1} END {print n + 0}' "$stat")
  echo "$(basename "$stat" _stat.txt): EBR $ebr MULT18X18D $mult LUT4 $lut CCU2C $ccu TRELLIS_FF $ff"
  if [ "$ebr" -ne "$2" ] || [ "$mult" -ne "$3" ]; then
    echo "FAIL: expected $2 EBR and $3 MULT18X18D"
    return 1
  fi
}

synthesize() {
  top=$1
  shift
  yosys -q -l "$out/$top.log" \
    -p "read_slang $common $* --top $top" \
    -p "synth_ecp5 -nowidelut -top $top" \
    -p "tee -q -o $out/${top}_stat.txt stat"
}

synthesize channel_backend rtl/evt/latency_buffer.sv rtl/evt/matcher.sv rtl/evt/channel_backend.sv
synthesize shared_lookup rtl/evt/shared_lookup.sv

# A stat without the cells must fail the check
grep -v -E "DP16KD|MULT18X18D" "$out/shared_lookup_stat.txt" > "$out/stripped_stat.txt"
if check "$out/stripped_stat.txt" 4 3 > /dev/null; then
  echo "FAIL: check passes a stat without EBR or multipliers"
  exit 1
fi

# The latency buffer's EBR per channel, and four table EBRs with three multipliers per group
check "$out/channel_backend_stat.txt" 1 0
check "$out/shared_lookup_stat.txt" 4 3
echo "PASS synth_check"

#!/bin/sh
# Out-of-context synthesis, placement and routing of one channel back end
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/evt/ooc}
seed=${2:-1}
mkdir -p "$out"
cd "$root"

sources="rtl/common/bergamot_pkg.sv rtl/common/secded.sv rtl/common/sync_bits.sv
  rtl/common/reset_sync.sv rtl/evt/latency_buffer.sv rtl/evt/matcher.sv
  rtl/evt/channel_lookup.sv rtl/evt/channel_backend.sv"

yosys -l "$out/synth.log" -p "read_slang $(echo $sources) --top channel_backend" \
  -p "synth_ecp5 -top channel_backend -json $out/channel_backend.json" \
  -p "tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --sdc tb/evt/ooc_channel.sdc --placer static --seed "$seed" --threads 1 \
  --json "$out/channel_backend.json" --log "$out/nextpnr.log" \
  --report "$out/report.json"

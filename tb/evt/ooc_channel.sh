#!/bin/sh
# Out-of-context synthesis, placement and routing of a back-end unit: channel_backend
# (default), latency_buffer, shared_lookup (one group), backend_array (four channels), ooc_backend
# (backend_array behind a voted settings copy, CHANNELS channels, 8 unless set, and
# ERROR_COUNT_BITS, 16 unless set, 1 as in bergamot_top) or
# ooc_trigger (the trigger path alone, for 32 channels)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/evt/ooc}
seed=${2:-1}
top=${3:-channel_backend}
mkdir -p "$out"
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}

sources="rtl/front/ecp5_cells.sv rtl/common/bergamot_pkg.sv rtl/common/secded.sv rtl/common/block_ram.sv rtl/common/sync_bits.sv
  rtl/common/reset_sync.sv rtl/evt/trigger_sampler.sv rtl/evt/trigger_fifo.sv
  rtl/evt/coarse_crossing.sv rtl/evt/trigger_dispatch.sv rtl/evt/latency_buffer.sv
  rtl/evt/matcher.sv rtl/evt/shared_lookup.sv rtl/evt/output_buffer.sv rtl/evt/channel_backend.sv
  rtl/evt/backend_array.sv"

case $top in
  channel_backend) parameters="";            sdc=tb/evt/ooc_channel.sdc ;;
  latency_buffer)  parameters="";            sdc=tb/evt/ooc_channel.sdc ;;
  shared_lookup)   parameters="-G CHANNELS=4"; sdc=tb/evt/ooc_lookup.sdc ;;
  backend_array)   parameters="-G CHANNELS=4"; sdc=tb/evt/ooc_channel.sdc ;;
  ooc_backend)     parameters="-G CHANNELS=${CHANNELS:-8} -G ERROR_COUNT_BITS=${ERROR_COUNT_BITS:-16}"
                   sdc=tb/evt/ooc_channel.sdc
                   sources="$sources tb/evt/ooc_backend.sv" ;;
  ooc_trigger)     parameters="";            sdc=tb/evt/ooc_channel.sdc
                   sources="$sources tb/evt/ooc_trigger.sv" ;;
  *) echo "unknown top $top"; exit 1 ;;
esac

yosys -l "$out/synth.log" -p "read_slang $(echo $sources) $parameters --top $top" \
  -p "synth_ecp5 -nowidelut -top $top -json $out/$top.json" \
  -p "tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --sdc "$sdc" --placer static --seed "$seed" --threads 1 \
  --json "$out/$top.json" --log "$out/nextpnr.log" \
  --report "$out/report.json"

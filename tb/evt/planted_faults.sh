#!/bin/sh
# Each planted fault in a copy of the RTL must make its testbench fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/evt/planted}
mkdir -p "$out"
status=0

plant() {
  name=$1 file=$2 from=$3 to=$4 test=$5
  mkdir -p "$out/$name/rtl"
  cp "$root"/rtl/common/*.sv "$root"/rtl/evt/*.sv "$out/$name/rtl/"
  sed -i "s/$from/$to/" "$out/$name/rtl/$file"
  if cmp -s "$out/$name/rtl/$file" "$root/rtl/evt/$file" || \
     cmp -s "$out/$name/rtl/$file" "$root/rtl/common/$file"; then
    echo "planted $name: pattern not found"
    status=1
    return
  fi
  rtl="$(cd "$out/$name/rtl" && ls bergamot_pkg.sv secded.sv block_ram.sv sync_bits.sv reset_sync.sv \
        trigger_sampler.sv trigger_fifo.sv coarse_crossing.sv trigger_dispatch.sv \
        latency_buffer.sv matcher.sv shared_lookup.sv output_buffer.sv channel_backend.sv \
        backend_array.sv | sed "s|^|$out/$name/rtl/|" | tr '\n' ' ')"
  # A copy that does not build catches nothing
  if make -C "$root/tb/evt" "$test" RTL="$rtl" BUILD="$out/$name/build" > "$out/$name/make.log" 2>&1; then
    echo "planted $name: NOT caught by $test"
    status=1
  elif grep -q "%Error" "$out/$name/build"/*/build.log 2>/dev/null; then
    echo "planted $name: does not build"
    status=1
  else
    echo "planted $name: caught by $test"
  fi
}

plant walk_shift shared_lookup.sv "square_term >>> 4" "square_term >>> 3" lookup
plant constant_channel shared_lookup.sv "hit_a <= coefficient_a\[stage_channel\[4\]\]" "hit_a <= coefficient_a[stage_channel[5]]" model
plant overall_parity secded.sv "assign ecc = {^(data \& EVEN\[DATA_BITS-1:0\]), hamming};" "assign ecc = {^data, hamming};" secded
plant free_edge matcher.sv "AGED_HIT       = -longint'(EARLY_MOST);" "AGED_HIT       = -longint'(EARLY_MOST - 8);" model
plant free_pointer_gray latency_buffer.sv "free_gray   <= (free_binary + 1'b1) ^ ((free_binary + 1'b1) >> 1);" "free_gray   <= free_binary + 1'b1;" latency_buffer

exit $status

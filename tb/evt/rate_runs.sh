#!/bin/sh
# Trigger start delays of the system testbench at 300 kHz and 600 kHz of triggers,
# window offset L from RATE_OFFSET (600 unless set)
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/evt/rate}
runs=${RATE_RUNS:-40}
double_runs=${RATE_DOUBLE_RUNS:-10}
jobs=${RATE_JOBS:-2}
offset=${RATE_OFFSET:-600}
mkdir -p "$out/cases" "$out/logs"
cd "$root"

# Model libraries and the system bench with the rate monitors bound in
make --no-print-directory -f model/front.mk FRONT_BUILD="$out/model" "$out/model/libbergamot_front.a" \
  > "$out/model.log" 2>&1 || { tail -20 "$out/model.log"; echo "FAIL rate_runs: model"; exit 1; }
make --no-print-directory -f model/backend.mk BACKEND_BUILD="$out/model" "$out/model/libbergamot_backend.a" \
  >> "$out/model.log" 2>&1 || { tail -20 "$out/model.log"; echo "FAIL rate_runs: model"; exit 1; }

sources="rtl/common/bergamot_pkg.sv rtl/front/tdc_front_pkg.sv rtl/common/sync_bits.sv
  rtl/common/reset_sync.sv rtl/common/secded.sv rtl/common/block_ram.sv rtl/front/tdc_line.sv rtl/front/tdc_encoder.sv
  rtl/front/edge_pairing.sv rtl/front/coarse_counter.sv rtl/front/tdc_channel.sv
  rtl/evt/trigger_sampler.sv rtl/evt/trigger_fifo.sv rtl/evt/coarse_crossing.sv
  rtl/evt/trigger_dispatch.sv rtl/evt/latency_buffer.sv rtl/evt/matcher.sv
  rtl/evt/shared_lookup.sv rtl/evt/output_buffer.sv rtl/evt/channel_backend.sv rtl/evt/backend_array.sv
  rtl/event/event_crc.sv rtl/event/event_builder.sv
  tb/top/system_bench.sv tb/top/system.vlt tb/evt/rate_monitor.sv
  tb/top/bergamot_tb.cpp tb/top/system_stage.cpp"

verilator --cc --exe --build -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --assert \
  --x-assign unique --x-initial unique --timescale 1ps/1ps -DBERGAMOT_SIM_LINE \
  -CFLAGS "-std=c++17 -O1 -I$root/model/include -I$root/tb/top -DTB_SYSTEM" \
  -LDFLAGS "$out/model/libbergamot_front.a $out/model/libbergamot_backend.a" \
  --top-module system_bench -Mdir "$out/obj" -o bergamot_tb $sources \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL rate_runs: build"; exit 1; }

# case NAME SEED RATE MICROSECONDS
case_file() {
  printf 'stage system\ncorner typical\nseed %s\nduration_us %s\nrate_hz 4e6\npulser 1\ntrigger_rate_hz %s\nmatch_offset %s\n' \
    "$2" "$4" "$3" "$offset" > "$out/cases/$1.case"
  echo "$1"
}

names=""
for seed in $(seq 101 $((100 + runs))); do names="$names $(case_file rated_$seed $seed 300e3 400)"; done
for seed in $(seq 201 $((200 + double_runs))); do names="$names $(case_file double_$seed $seed 600e3 200)"; done

printf '%s\n' $names | xargs -P "$jobs" -I{} sh -c \
  "timeout 600 '$out/obj/bergamot_tb' '$out/cases/{}.case' +verilator+rand+reset+2 +verilator+seed+7 \
   > '$out/logs/{}.log' 2>&1 || true"

# summary RATED|DOUBLE: runs passed, triggers, late retirements and the largest start delays
summary() {
  logs=$(ls "$out"/logs/$1_*.log)
  passed=$(cat $logs | grep -c "^PASS" || true)
  triggers=$(cat $logs | awk '/triggers stamped/ {n += $1} END {print n + 0}')
  late=$(cat $logs | awk '/retired for lying beyond the reach/ {n += $NF} END {print n + 0}')
  largest=$(cat $logs | awk '/^RATE release/ {print $4}' | sort -n | tail -3 | tr '\n' ' ')
  over=$(cat $logs | awk '/^RATE release/ && $4 > 800 {n++} END {print n + 0}')
  busy=$(cat $logs | awk '/^RATE event/ {s += $4; n++} END {if (n) printf "%.0f", s / n}')
  echo "rate_runs $1: $passed of $(echo $logs | wc -w) runs pass, $triggers triggers, $late retired late," \
       "start delay over 800 cycles behind the window start $over times, largest ${largest}cycles," \
       "builder busy $busy cycles an event"
  [ "$passed" -eq "$(echo $logs | wc -w)" ]
}

status=0
summary rated || status=1
summary double || true
[ $status -eq 0 ] && echo "PASS rate_runs" || echo "FAIL rate_runs"
exit $status

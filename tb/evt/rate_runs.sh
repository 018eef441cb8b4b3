#!/bin/sh
# Trigger start delays of the system testbench at 300 kHz and 600 kHz of triggers,
# window offset L from RATE_OFFSET (600 unless set). RATE_SEEDS runs only those
# seeds at 300 kHz, and RATE_TRACE=1 adds the wait and busy traces of rate_trace.sv.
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
  rtl/common/reset_sync.sv rtl/common/secded.sv rtl/common/block_ram.sv
  rtl/common/crossing_reset.sv rtl/common/cdc_transaction.sv rtl/top/trigger_settle.sv
  rtl/front/tdc_line.sv rtl/front/tdc_encoder.sv
  rtl/front/edge_pairing.sv rtl/front/coarse_counter.sv rtl/front/tdc_channel.sv
  rtl/evt/trigger_sampler.sv rtl/evt/trigger_fifo.sv rtl/evt/coarse_crossing.sv
  rtl/evt/trigger_dispatch.sv rtl/evt/latency_buffer.sv rtl/evt/matcher.sv
  rtl/evt/shared_lookup.sv rtl/evt/output_buffer.sv rtl/evt/channel_backend.sv rtl/evt/backend_array.sv
  rtl/event/event_crc.sv rtl/event/event_builder.sv
  tb/top/system_bench.sv tb/top/reset_checks.sv tb/top/system.vlt tb/evt/rate_monitor.sv
  tb/top/bergamot_tb.cpp tb/top/system_stage.cpp"
[ "${RATE_TRACE:-0}" = 1 ] && sources="$sources tb/evt/rate_trace.sv"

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
rated_seeds=${RATE_SEEDS:-$(seq 101 $((100 + runs)))}
[ -n "${RATE_SEEDS:-}" ] && double_runs=0
for seed in $rated_seeds; do names="$names $(case_file rated_$seed $seed 300e3 400)"; done
for seed in $(seq 201 $((200 + double_runs))); do names="$names $(case_file double_$seed $seed 600e3 200)"; done
rm -f "$out"/logs/*.log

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
  start=$(cat $logs | awk '/^RATE start/ {print $4}' | sort -n | tail -3 | tr '\n' ' ')
  over=$(cat $logs | awk '/^RATE release/ && $4 > 800 {n++} END {print n + 0}')
  busy=$(cat $logs | awk '/^RATE event/ {s += $4; n++} END {if (n) printf "%.0f", s / n}')
  echo "rate_runs $1: $passed of $(echo $logs | wc -w) runs pass, $triggers triggers, $late retired late," \
       "start delay over 800 cycles behind the window start $over times, largest ${largest}cycles at the release," \
       "${start}cycles at the start of channel 0," \
       "builder busy $busy cycles an event"
  # a log must show a release and a start for every trigger it stamped
  short=0
  for log in $logs; do
    stamped=$(awk '/triggers stamped/ {print $1}' "$log")
    releases=$(grep -c "^RATE release" "$log" || true)
    starts=$(grep -c "^RATE start" "$log" || true)
    if [ -z "$stamped" ] || [ "$releases" -ne "$stamped" ] || [ "$starts" -ne "$stamped" ]; then
      echo "rate_runs $1: $(basename "$log") has $releases releases and $starts starts for ${stamped:-no} triggers"
      short=$((short + 1))
    fi
  done
  [ "$passed" -eq "$(echo $logs | wc -w)" ] && [ "$short" -eq 0 ]
}

status=0
summary rated || status=1
[ "$double_runs" -eq 0 ] || summary double || true
[ $status -eq 0 ] && echo "PASS rate_runs" || echo "FAIL rate_runs"
exit $status

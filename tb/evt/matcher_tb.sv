// One matcher behind a real latency buffer, checked against the back-end model's match_channel
module matcher_tb;
  import bergamot_pkg::*;

  // Model access. The raw words of the current buffer session are kept on the
  // C++ side in write order, as match_channel expects them.
  import "DPI-C" function void model_reset();
  import "DPI-C" function void model_word(input longint sample, input int raw);
  import "DPI-C" function int  model_match(input int visible, input longint window_start, input int width,
                                           input int early, input int late,
                                           output bit overflow, output bit injection);
  import "DPI-C" function int  model_hit(input int index);
  import "DPI-C" function int  model_forwarded(input int index);

`systemc_header
#include "svdpi.h"
#include "bergamot/backend.h"
`systemc_implementation
namespace {
namespace be = bergamot::backend;
std::vector<be::RawWord> model_words;
std::vector<uint32_t> model_calibration;
be::ChannelMatch model_result;
int64_t model_last_inject = INT64_MIN / 2;
}

extern "C" void model_reset() {
    model_words.clear();
    model_last_inject = INT64_MIN / 2;
}

// Markers and the hits of an injection span go to the calibration stream
extern "C" void model_word(long long sample, int raw) {
    const uint32_t word = static_cast<uint32_t>(raw);
    model_words.push_back({sample, word});
    if (be::raw_is_marker(word)) {
        model_calibration.push_back(word);
        if (be::raw_lead(word) == be::kMarkerInjection) model_last_inject = sample;
    } else if (sample - model_last_inject >= 2 && sample - model_last_inject <= 10) {
        model_calibration.push_back(word);
    }
}

// Only the words of the last 3000 cycles before the window are handed to the
// model, which keeps every call short. It ignores older words anyway.
extern "C" int model_match(int visible, long long window_start, int width, int early, int late,
                           svBit* overflow, svBit* injection) {
    be::MatchConfig config;
    config.width = width;
    config.early = early;
    config.late = late;
    size_t first = static_cast<size_t>(visible);
    while (first > 0 && model_words[first - 1].sample > window_start - 3000) --first;
    std::vector<be::RawWord> seen(model_words.begin() + static_cast<std::ptrdiff_t>(first),
                                  model_words.begin() + visible);
    model_result = be::match_channel(seen, window_start, config);
    *overflow = model_result.overflow;
    *injection = model_result.injection;
    return static_cast<int>(model_result.hits.size());
}

extern "C" int model_hit(int index) {
    return static_cast<int>(model_result.hits[static_cast<size_t>(index)]);
}

extern "C" int model_forwarded(int index) {
    if (index >= static_cast<int>(model_calibration.size())) return -1;
    return static_cast<int>(model_calibration[static_cast<size_t>(index)]);
}
`verilog

  localparam int REACH = 896;

  // clocks, 120 MHz tdc and 90 MHz evt
  logic clk_tdc = 0;
  logic clk_evt = 0;
  logic rst_tdc_n = 0;
  logic rst_evt_n = 0;

  initial forever #4.1667 clk_tdc = ~clk_tdc;
  initial forever #5.5556 clk_evt = ~clk_evt;

  // Latency buffer and matcher
  logic                raw_valid = 0;
  logic [RAW_BITS-1:0] raw_word = '0;
  logic                raw_ready;
  logic                buffer_reset;
  logic                read_enable;
  logic [8:0]          read_address;
  logic                read_valid;
  logic [RAW_BITS-1:0] read_data;
  logic                read_error;
  logic [9:0]          write_pointer;
  logic [9:0]          free_pointer;
  logic                free_advance;
  logic                single_error;
  logic                double_error;
  int                  double_errors = 0;

  logic [8:0]          window_width = 9'd12;
  logic [3:0]          early_margin = 4'd3;
  logic [3:0]          late_margin = 4'd4;
  logic                active_bank = 0;

  // Group copy of the settings, loaded at a release and held to the next one
  logic [8:0]          held_width = 9'd12;
  logic [3:0]          held_early = 4'd3;
  logic [3:0]          held_late = 4'd4;
  logic [9:0]          held_end = 10'd16;
  logic                trigger_valid = 0;
  logic [10:0]         trigger_window_start = '0;
  logic                trigger_retire = 0;
  logic                trigger_ready;
  logic [10:0]         horizon = '0;
  logic                entry_valid;
  logic [1:0]          entry_kind;
  logic                entry_bank;
  logic [RAW_BITS-1:0] entry_word;
  logic                entry_ready = 0;
  logic                calibration_valid;
  logic [RAW_BITS-1:0] calibration_word;
  logic                calibration_ready = 1;

  latency_buffer buffer (
    .clk_tdc, .rst_tdc_n, .raw_valid, .raw_word, .raw_ready,
    .clk_evt, .rst_evt_n, .read_reset(buffer_reset), .read_enable, .read_address,
    .read_valid, .read_data, .read_error, .write_pointer, .free_pointer, .free_advance,
    .write_in_reset(), .single_error, .double_error
  );

  always_ff @(posedge clk_evt) if (double_error) double_errors <= double_errors + 1;

  matcher dut (
    .clk(clk_evt), .rst_n(rst_evt_n),
    .window_low(trigger_window_start - 11'(held_early)), .window_high(trigger_window_start + 11'(held_end)),
    .active_bank,
    .trigger_valid, .trigger_window_start, .trigger_retire, .trigger_ready, .horizon,
    .buffer_reset, .read_enable, .read_address, .read_valid, .read_data, .read_error,
    .write_pointer, .free_pointer, .free_advance,
    .entry_valid, .entry_kind, .entry_bank, .entry_word, .entry_ready,
    .calibration_valid, .calibration_word, .calibration_ready
  );

  int errors = 0;

  task automatic fail(string message);
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

`ifdef LOCKSTEP
  // Reference matcher on the same inputs. Every output must match in every
  // cycle, the read address only with a read, because the buffer ignores it
  // otherwise.
  logic                ref_trigger_ready;
  logic                ref_read_enable;
  logic [8:0]          ref_read_address;
  logic                ref_free_advance;
  logic                ref_entry_valid;
  logic [1:0]          ref_entry_kind;
  logic                ref_entry_bank;
  logic [RAW_BITS-1:0] ref_entry_word;
  logic                ref_calibration_valid;
  logic [RAW_BITS-1:0] ref_calibration_word;
  longint              lockstep_cycles = 0;
  int                  lockstep_errors = 0;

  matcher_reference reference_matcher (
    .clk(clk_evt), .rst_n(rst_evt_n),
    .window_width(held_width), .early_margin(held_early), .late_margin(held_late), .active_bank,
    .trigger_valid, .trigger_window_start, .trigger_retire, .trigger_ready(ref_trigger_ready), .horizon,
    .buffer_reset, .read_enable(ref_read_enable), .read_address(ref_read_address), .read_valid,
    .read_data, .read_error, .write_pointer, .free_pointer, .free_advance(ref_free_advance),
    .entry_valid(ref_entry_valid), .entry_kind(ref_entry_kind), .entry_bank(ref_entry_bank),
    .entry_word(ref_entry_word), .entry_ready,
    .calibration_valid(ref_calibration_valid), .calibration_word(ref_calibration_word),
    .calibration_ready
  );

  always @(negedge clk_evt) begin
    lockstep_cycles++;
    if ({trigger_ready, read_enable, read_enable ? read_address : 9'd0, free_advance, entry_valid,
         entry_kind, entry_word, entry_bank, calibration_valid, calibration_word} !==
        {ref_trigger_ready, ref_read_enable, ref_read_enable ? ref_read_address : 9'd0, ref_free_advance,
         ref_entry_valid, ref_entry_kind, ref_entry_word, ref_entry_bank,
         ref_calibration_valid, ref_calibration_word}) begin
      if (lockstep_errors < 10)
        $display("ERROR lockstep %0t: ready %b/%b read %b/%b %h/%h free %b/%b entry %b/%b %0d/%0d %b/%b %h/%h calibration %b/%b %h/%h",
                 $time, trigger_ready, ref_trigger_ready, read_enable, ref_read_enable, read_address,
                 ref_read_address, free_advance, ref_free_advance, entry_valid, ref_entry_valid, entry_kind,
                 ref_entry_kind, entry_bank, ref_entry_bank, entry_word, ref_entry_word, calibration_valid,
                 ref_calibration_valid, calibration_word, ref_calibration_word);
      lockstep_errors++;
    end
  end
`endif

  // Run shape, set by the phases below
  real    hit_rate = 4.0 / 120.0;   // hits a tdc cycle, 4 MHz
  real    inject_rate = 0.002;
  bit     hit_bursts = 0;           // 90 cycles at the 25 ns limit every 1500
  bit     traffic = 0;
  int     offset = 600;
  real    trigger_gap = 400.0;      // mean tdc cycles between triggers, 300 kHz
  bit     triggers_on = 0;
  int     cluster_percent = 0;      // triggers that start a cluster 4 to 40 cycles apart
  int     retire_percent = 2;       // retired as at a clock loss, window start still valid
  bit     random_settings = 0;
  int     stall_permille = 30;      // lookup held by other channels or the builder
  int     stall_longest = 20;
  bit     bank_swaps = 1;

  // tdc time and the front-end stand-in. A hit led at sample k is written from
  // k + 5 on, an injection marker at k_t + 4 with a pulser hit led at k_t + 6,
  // and period, unpaired and overflow markers near their own samples, in the
  // order they fall due.
  longint tdc = 0;

  typedef struct {
    longint due;
    longint sample;
    int     raw;
  } pending_t;

  pending_t pending_words [$];
  longint   last_hit_due = 0;
  int       words_written = 0;
  int       session_first = 0;
  int       buffer_full_seen = 0;

  function automatic int hit_raw(longint sample, int lead, int trail, int tot);
    return (int'(sample & 2047) << 18) | (lead << 10) | (trail << 2) | tot;
  endfunction

  function automatic int marker_raw(longint sample, int kind, int payload);
    return (int'(sample & 2047) << 18) | (kind << 10) | (payload & 1023);
  endfunction

  function automatic bit chance(real p);
    return real'($urandom_range(0, 999999)) < p * 1.0e6;
  endfunction

  task automatic add_word(longint due, longint sample, int raw);
    pending_t p;
    int place;
    p.due = due;
    p.sample = sample;
    p.raw = raw;
    place = pending_words.size();
    while (place > 0 && pending_words[place-1].due > due) place--;
    pending_words.insert(place, p);
  endtask

  function automatic int pick(int low, int high);
    return int'($urandom_range(low, high));
  endfunction

  task automatic generate_words();
    real rate;
    int trail;
    rate = hit_rate;
    if (hit_bursts && tdc % 1500 < 90) rate = 0.33;
    if (chance(rate)) begin
      trail = chance(0.15) ? 255 : pick(1, 191);
      if (last_hit_due < tdc + 5) last_hit_due = tdc + 5 + longint'(pick(0, 3));
      add_word(last_hit_due, tdc, hit_raw(tdc, pick(1, 191), trail, pick(0, 3)));
    end
    if (chance(inject_rate)) begin
      add_word(tdc + 4, tdc, marker_raw(tdc, 'hF0, pick(0, 1023)));
      if (last_hit_due < tdc + 11) last_hit_due = tdc + 11;
      add_word(last_hit_due, tdc + 6, hit_raw(tdc + 6, pick(1, 191), pick(1, 191), pick(0, 1)));
    end
    if (chance(0.002)) add_word(tdc + 1, tdc - 1, marker_raw(tdc - 1, 'hF2, pick(0, 1023)));
    if (chance(0.001)) add_word(tdc + 1, tdc, marker_raw(tdc, 'hF3, pick(1, 191) << 2));
    if (chance(0.001)) add_word(tdc, tdc, marker_raw(tdc, 'hF1, chance(0.2) ? 0 : pick(1, 1023)));
  endtask

  // Triggers, stamped at tdc counts
  typedef struct {
    longint stamp;
    longint window_start;
    longint ready_at;
    longint released_at;
    longint started_at;
    int     visible;
    int     width;
    int     early;
    int     late;
    bit     retire;
    bit     bank;
    bit     started;
  } trigger_t;

  trigger_t scheduled [$];
  trigger_t released [$];
  longint   next_trigger = 0;
  int       cluster_left = 0;

  // Buffer resets between these tdc counts spoil the windows that overlap them
  longint   spoiled_from = -1;
  longint   spoiled_to = -1;

  always @(posedge clk_tdc) begin
    if (raw_valid && raw_ready) begin
      model_word(pending_words[0].sample, pending_words[0].raw);
      void'(pending_words.pop_front());
      words_written++;
    end else if (raw_valid && rst_tdc_n) begin
      buffer_full_seen++;
    end
    if (!rst_tdc_n) pending_words.delete();

    tdc = tdc + 1;
    if (traffic && rst_tdc_n && pending_words.size() < 1024) generate_words();

    if (triggers_on && tdc >= next_trigger) begin
      trigger_t t;
      t.stamp = tdc;
      t.started = 0;
      scheduled.push_back(t);
      if (cluster_left > 0) begin
        cluster_left--;
        next_trigger = tdc + longint'($urandom_range(4, 40));
      end else begin
        if ($urandom_range(0, 99) < cluster_percent) cluster_left = $urandom_range(2, 7);
        next_trigger = tdc + 12 + longint'(-trigger_gap * $ln(1.0 - real'(pick(0, 999999)) / 1.0e6));
      end
    end

    raw_valid <= pending_words.size() > 0 && pending_words[0].due <= tdc && rst_tdc_n;
    if (pending_words.size() > 0) raw_word <= RAW_BITS'(pending_words[0].raw);
  end

  // Dispatch stand-in. The horizon is the oldest window start of a stamped
  // trigger not yet released, no older than the reach, or the tdc time less L
  // and the write pipeline. It is driven before a release takes its trigger
  // away, so the matcher sees the released window in the horizon until the
  // trigger reaches it. The window start and the retire flag are loaded with
  // the trigger pulse and held. The group copy is loaded with the pulse or a
  // cycle after it, at random, because either wiring keeps it fixed while the
  // matcher needs it. With random settings the registers are also written
  // while a trigger is in the matcher, though not while a copy is deferred,
  // which would then take settings other than those recorded for its trigger.
  int  release_gap = 0;
  bit  settle = 0;
  bit  copy_due = 0;
  int  settings_changes = 0;
  int  busy_writes = 0;

  function automatic longint oldest_start();
    longint value;
    value = tdc - longint'(offset) - 24;
    foreach (scheduled[i]) begin
      longint start;
      start = scheduled[i].stamp - longint'(offset);
      if (start < tdc - REACH) start = tdc - REACH;
      if (start < value) value = start;
    end
    return value;
  endfunction

  task automatic new_settings();
    int widths [8] = '{1, 5, 12, 20, 40, 100, 300, 511};
    window_width <= 9'(widths[$urandom_range(0, 7)]);
    early_margin <= 4'($urandom_range(0, 15));
    late_margin  <= 4'($urandom_range(0, 15));
    settings_changes++;
  endtask

  task automatic load_copy();
    held_width <= window_width;
    held_early <= early_margin;
    held_late  <= late_margin;
    held_end   <= 10'(window_width) + 10'(late_margin);
    copy_due = 0;
  endtask

  always @(posedge clk_evt) begin
    horizon <= 11'(oldest_start() & 2047);
    trigger_valid <= 1'b0;
    if (bank_swaps && $urandom_range(0, 60) == 0) active_bank <= !active_bank;

    if (copy_due) load_copy();

    if (settle && released.size() == 0 && trigger_ready) begin
      new_settings();
      settle = 0;
    end else if (release_gap > 0) begin
      release_gap--;
    end else if (!settle && scheduled.size() > 0 && trigger_ready && rst_evt_n) begin
      trigger_t t;
      t = scheduled[0];
      t.window_start = t.stamp - longint'(offset);
      t.ready_at = t.window_start + longint'(window_width) + longint'(late_margin) + 16 + 6;
      if (t.ready_at < t.stamp + 8) t.ready_at = t.stamp + 8;
      if (tdc >= t.ready_at) begin
        t.retire      = tdc - t.window_start >= REACH || $urandom_range(0, 99) < retire_percent;
        t.released_at = tdc;
        t.visible     = words_written - session_first;
        t.width       = int'(window_width);
        t.early       = int'(early_margin);
        t.late        = int'(late_margin);
        released.push_back(t);
        void'(scheduled.pop_front());
        trigger_valid        <= 1'b1;
        trigger_window_start <= 11'(t.window_start & 2047);
        trigger_retire       <= t.retire;
        if ($urandom_range(0, 1) == 0) load_copy();
        else copy_due = 1;
        release_gap = 2;
        if (random_settings && $urandom_range(0, 9) == 0) settle = 1;
      end
    end

    if (random_settings && released.size() > 0 && !copy_due && $urandom_range(0, 199) == 0) begin
      new_settings();
      busy_writes++;
    end
  end

  // Lookup stand-in: an entry taken at T lets the next one in from T + 13, or
  // T + 12 after a window, and now and then the lookup is held for a while by
  // the other channels of its group or by the builder.
  int busy_cycles = 0;
  int stall_cycles = 0;

  always @(posedge clk_evt) begin
    if (entry_valid && entry_ready) busy_cycles = entry_kind == 2'd0 ? 11 : 12;
    else if (busy_cycles > 0) busy_cycles--;
    if (stall_cycles > 0) stall_cycles--;
    else if ($urandom_range(0, 999) < stall_permille) stall_cycles = $urandom_range(1, stall_longest);
    entry_ready       <= busy_cycles == 0 && stall_cycles == 0;
    calibration_ready <= $urandom_range(0, 4) != 0;
  end

  // Measurements. The start of a trigger is the cycle its matcher leaves the
  // pending register, and it is busy until it is ready for the next one.
  int     triggers_checked = 0;
  int     triggers_spoiled = 0;
  int     windows_with_hits = 0;
  int     hits_checked = 0;
  int     flags_seen = 0;
  int     late_flags = 0;
  int     retired_late = 0;
  int     started_count = 0;
  longint busy_total = 0;
  longint own_total = 0;
  longint reads_total = 0;
  int     busy_most = 0;
  int     own_most = 0;
  int     busy_count = 0;
  longint lag_most = 0;
  longint wait_most = 0;
  int     occupancy_most = 0;
  longint read_cycles = 0;
  longint evt_cycles = 0;

  // The matcher takes the bank as it leaves the pending register, which is the
  // value the bank had before that edge.
  bit active_bank_before = 0;
  always @(posedge clk_evt) active_bank_before <= active_bank;

  bit  pending_before = 0;
  bit  busy = 0;
  int  busy_now = 0;
  int  entry_wait_now = 0;
  int  reads_now = 0;

  always @(posedge clk_evt) begin
    int occupancy;
    evt_cycles++;
    if (read_enable) read_cycles++;
    occupancy = int'((write_pointer - free_pointer) & 10'h3FF);
    if (traffic && occupancy > occupancy_most) occupancy_most = occupancy;

    if (pending_before && !dut.pending_valid) begin
      int index;
      index = -1;
      foreach (released[i]) if (!released[i].started && index < 0) index = i;
      if (index < 0) begin
        fail("matcher started a trigger that was not released");
      end else begin
        released[index].started    = 1;
        released[index].started_at = tdc;
        released[index].bank       = active_bank_before;
        started_count++;
        if (!released[index].retire) begin
          if (tdc - released[index].window_start > lag_most) lag_most = tdc - released[index].window_start;
        end
        if (released[index].released_at - released[index].ready_at > wait_most)
          wait_most = released[index].released_at - released[index].ready_at;
      end
      busy = 1;
      busy_now = 0;
      entry_wait_now = 0;
      reads_now = 0;
    end else if (busy && trigger_ready) begin
      busy = 0;
      busy_count++;
      busy_total += busy_now;
      own_total += busy_now - entry_wait_now;
      reads_total += reads_now;
      if (busy_now > busy_most) busy_most = busy_now;
      if (busy_now - entry_wait_now > own_most) own_most = busy_now - entry_wait_now;
    end
    if (busy) begin
      busy_now++;
      if (entry_valid && !entry_ready) entry_wait_now++;
      if (read_enable) reads_now++;
    end
    pending_before = dut.pending_valid;
  end

  // Entries of the oldest unfinished trigger, checked at its end entry
  int          got_kinds [$];
  logic [28:0] got_words [$];
  bit          got_bank;

  task automatic check_trigger(trigger_t t);
    int count;
    bit overflow, injection, overflow_all, injection_all;
    int want [$];
    int got [$];
    bit status_got, overflow_got, injection_got;
    string shape;

    // The kinds in order: window, optional status, hits, end. A trigger with
    // neither hits nor flags gives its end entry alone, and a window entry
    // is always followed by a status or a hit.
    shape = "";
    foreach (got_kinds[i]) shape = {shape, $sformatf("%0d", got_kinds[i])};
    if (t.retire) begin
      if (shape != "3") fail($sformatf("retired trigger at %0d gave entries %s", t.stamp, shape));
      if (t.window_start < t.released_at - REACH) retired_late++;
      return;
    end
    // Windows released up to 3000 cycles before a buffer reset or reaching
    // back across it are not compared.
    if (spoiled_from >= 0 && t.window_start - 40 <= spoiled_to && t.released_at + 3000 >= spoiled_from) begin
      triggers_spoiled++;
      return;
    end
    if (shape != "3" && (got_kinds.size() < 3 || got_kinds[0] != 0 || got_kinds[got_kinds.size()-1] != 3)) begin
      fail($sformatf("trigger at %0d gave entries %s", t.stamp, shape));
      return;
    end
    if (shape != "3" && got_bank != t.bank)
      fail($sformatf("trigger at %0d: window in bank %0d, bank was %0d", t.stamp, got_bank, t.bank));

    status_got = 0;
    overflow_got = 0;
    injection_got = 0;
    for (int i = 1; i < got_kinds.size() - 1; i++) begin
      if (got_kinds[i] == 2) begin
        if (i != 1) fail($sformatf("trigger at %0d: status entry after hits", t.stamp));
        status_got    = 1;
        overflow_got  = got_words[i][1];
        injection_got = got_words[i][0];
      end else if (got_kinds[i] == 1) begin
        // back from {d, codes} to the raw word
        got.push_back((int'((longint'(got_words[i][28:18]) + t.window_start) & 2047) << 18) |
                      int'(got_words[i][17:0]));
      end else begin
        fail($sformatf("trigger at %0d: entry kind %0d inside the window", t.stamp, got_kinds[i]));
      end
    end

    count = model_match(t.visible, t.window_start, t.width, t.early, t.late, overflow, injection);
    for (int i = 0; i < count; i++) want.push_back(model_hit(i));
    if (got != want) begin
      fail($sformatf("trigger at %0d (W %0d early %0d late %0d): %0d hits, model %0d", t.stamp, t.width,
                     t.early, t.late, got.size(), want.size()));
      foreach (got[i]) $display("  got   %08h", got[i]);
      foreach (want[i]) $display("  model %08h", want[i]);
    end

    // An overflow marker written after the release may be seen by the scan
    if (status_got != (overflow || injection) || overflow_got != overflow || injection_got != injection) begin
      void'(model_match(words_written - session_first, t.window_start, t.width, t.early, t.late,
                        overflow_all, injection_all));
      if (status_got == (overflow_all || injection_all) && overflow_got == overflow_all &&
          injection_got == injection_all) begin
        late_flags++;
      end else begin
        fail($sformatf("trigger at %0d: flags %0d%0d, model %0d%0d", t.stamp, overflow_got, injection_got,
                       overflow, injection));
      end
    end
    if (status_got) flags_seen++;
    if (want.size() > 0) windows_with_hits++;
    hits_checked += want.size();
    triggers_checked++;
  endtask

  always @(posedge clk_evt) begin
    if (entry_valid && entry_ready) begin
      if (released.size() == 0 || !released[0].started) begin
        fail("entry with no started trigger");
      end else begin
        if (entry_kind == 2'd0) got_bank = entry_bank;
        got_kinds.push_back(int'(entry_kind));
        got_words.push_back(entry_word);
        if (entry_kind == 2'd3) begin
          check_trigger(released[0]);
          void'(released.pop_front());
          got_kinds.delete();
          got_words.delete();
        end
      end
    end
  end

  // A freed entry gets two flipped bits one cycle later, so a matcher that
  // reads a word after freeing it sees an uncorrectable error and a wrong
  // window. The writer overwrites the entry when the buffer comes round.
  bit       poison_due = 0;
  bit [8:0] poison_address;

  always @(posedge clk_evt) begin
    if (poison_due) buffer.ram.memory[poison_address] = buffer.ram.memory[poison_address] ^ 36'h3;
    poison_due = free_advance && free_pointer != write_pointer && !buffer_reset;
    poison_address = free_pointer[8:0];
  end

  // Calibration stream, compared word by word with the model's list
  int forwarded = 0;
  bit calibration_checked = 1;

  always @(posedge clk_evt) begin
    if (calibration_valid && calibration_ready) begin
      if (calibration_checked && model_forwarded(forwarded) != int'(calibration_word))
        fail($sformatf("calibration word %0d: %08h, model %08h", forwarded, calibration_word,
                       model_forwarded(forwarded)));
      forwarded++;
    end
  end

  // Phases
  task automatic wait_tdc(int cycles);
    repeat (cycles) @(posedge clk_tdc);
  endtask

  // A larger L moves the horizon back, and the words it has passed are gone,
  // so the first window starts only once the tdc time is L past the change.
  task automatic set_offset(int value);
    offset = value;
    wait_tdc(value + 100);
  endtask

  task automatic finish_triggers();
    triggers_on = 0;
    while (scheduled.size() > 0 || released.size() > 0) @(posedge clk_evt);
  endtask

  task automatic report(string phase);
    $display("matcher_tb %s: %0d triggers checked, %0d with hits, %0d hits, %0d flagged, %0d late flags, %0d retired late, %0d spoiled",
             phase, triggers_checked, windows_with_hits, hits_checked, flags_seen, late_flags, retired_late,
             triggers_spoiled);
    if (busy_count > 0)
      $display("matcher_tb %s: busy %.1f cycles a trigger (most %0d), %.1f without entry waits (most %0d), %.1f reads a trigger",
               phase, real'(busy_total) / busy_count, busy_most, real'(own_total) / busy_count, own_most,
               real'(reads_total) / busy_count);
    $display("matcher_tb %s: largest start lag %0d tdc cycles behind the window start, longest wait for the matcher %0d tdc cycles, largest occupancy %0d, read port busy %.1f%%",
             phase, lag_most, wait_most, occupancy_most, 100.0 * real'(read_cycles) / real'(evt_cycles));
    triggers_checked = 0; windows_with_hits = 0; hits_checked = 0; flags_seen = 0; late_flags = 0;
    retired_late = 0; triggers_spoiled = 0; busy_count = 0; busy_total = 0; own_total = 0; reads_total = 0;
    busy_most = 0; own_most = 0; lag_most = 0; wait_most = 0; occupancy_most = 0;
    read_cycles = 0; evt_cycles = 0;
  endtask

  int  phase_triggers = 1000;
  real free_rate = 0.0;

  initial begin
    void'($value$plusargs("triggers=%d", phase_triggers));
    model_reset();
    repeat (4) @(posedge clk_evt);
    rst_tdc_n = 1;
    rst_evt_n = 1;
    repeat (10) @(posedge clk_evt);

    // Rated: 4 MHz of hits with injections and 300 kHz of triggers at the defaults
    traffic = 1;
    wait_tdc(1000);
    next_trigger = tdc;
    triggers_on = 1;
    wait (started_count >= phase_triggers);
    finish_triggers();
    report("rated");

    // Bursts: clusters of triggers and hits at the 25 ns limit
    cluster_percent = 25;
    hit_bursts = 1;
    next_trigger = tdc;
    triggers_on = 1;
    wait (started_count >= 2 * phase_triggers);
    finish_triggers();
    cluster_percent = 0;
    hit_bursts = 0;
    report("bursts");

    // Settings from 1 to 511 cycles and margins 0 to 15, offsets 40 and 300
    random_settings = 1;
    trigger_gap = 700.0;
    for (int i = 0; i < 2; i++) begin
      set_offset(i == 0 ? 40 : 300);
      next_trigger = tdc;
      triggers_on = 1;
      wait (started_count >= (3 + i) * phase_triggers);
      finish_triggers();
    end
    random_settings = 0;
    @(posedge clk_evt);
    wait (!settle);
    window_width = 9'd12;
    early_margin = 4'd3;
    late_margin = 4'd4;
    set_offset(600);
    trigger_gap = 400.0;
    report("settings");

    // A slow builder holds the lookup for up to 300 cycles at a time, so the
    // matcher falls behind and late triggers are retired
    stall_permille = 20;
    stall_longest = 300;
    cluster_percent = 25;
    next_trigger = tdc;
    triggers_on = 1;
    wait (started_count >= 5 * phase_triggers);
    finish_triggers();
    stall_permille = 30;
    stall_longest = 20;
    cluster_percent = 0;
    report("slow builder");

    // The widest window at the shortest offset with hit bursts and a slow
    // builder: long scans and copy passes while the horizon jumps by up to
    // the reach when late triggers leave
    set_offset(40);
    window_width = 9'd511;
    early_margin = 4'd15;
    late_margin = 4'd15;
    hit_bursts = 1;
    stall_permille = 20;
    stall_longest = 300;
    cluster_percent = 25;
    next_trigger = tdc;
    triggers_on = 1;
    wait (started_count >= 6 * phase_triggers);
    finish_triggers();
    hit_bursts = 0;
    stall_permille = 30;
    stall_longest = 20;
    cluster_percent = 0;
    window_width = 9'd12;
    early_margin = 4'd3;
    late_margin = 4'd4;
    set_offset(600);
    report("wide windows");

    // Drain: with no triggers every word is freed and every calibration word sent
    traffic = 0;
    wait_tdc(3000);
    if (write_pointer != free_pointer) fail("buffer not drained without triggers");
    if (model_forwarded(forwarded) != -1)
      fail($sformatf("calibration stream stops after %0d words", forwarded));

    // Free rate: a block of 400 words held behind the horizon, then let go
    offset = 3000;
    for (int i = 0; i < 400; i++) add_word(tdc + 2 + i, tdc + 2 + i, hit_raw(tdc + 2 + i, 10, 20, 1));
    wait_tdc(420);
    begin
      longint cycles;
      int     start_free;
      offset = 0;
      cycles = 0;
      start_free = int'(free_pointer);
      while (write_pointer != free_pointer && cycles < 100000) begin
        @(posedge clk_evt);
        cycles++;
      end
      free_rate = real'((int'(free_pointer) - start_free) & 1023) / real'(cycles);
      $display("matcher_tb: free rate %.3f words a cycle", free_rate);
      if (write_pointer != free_pointer) fail("free-rate block not drained");
    end
    set_offset(600);

    // A reset of the buffer's tdc side in the middle of traffic. Windows that
    // overlap it may lose hits, the others must still match.
    calibration_checked = 0;
    traffic = 1;
    next_trigger = tdc;
    triggers_on = 1;
    wait_tdc(20000);
    spoiled_from = tdc;
    spoiled_to = tdc + 200;
    rst_tdc_n = 0;
    wait_tdc(30);
    model_reset();
    session_first = words_written;
    rst_tdc_n = 1;
    wait_tdc(170);
    wait_tdc(20000);
    finish_triggers();
    traffic = 0;
    wait_tdc(3000);
    if (write_pointer != free_pointer) fail("buffer not drained after the reset");
    report("buffer reset");

    if (buffer_full_seen != 0) fail($sformatf("latency buffer full for %0d cycles", buffer_full_seen));
`ifdef LOCKSTEP
    if (lockstep_errors != 0) fail($sformatf("lockstep: %0d of %0d evt cycles differ", lockstep_errors, lockstep_cycles));
    $display("matcher_tb: lockstep over %0d evt cycles, %0d differ", lockstep_cycles, lockstep_errors);
`endif
    if (double_errors != 0) fail("uncorrectable buffer words");
    if (free_rate < 0.5) fail($sformatf("free rate %.3f words a cycle, below 0.5", free_rate));
    $display("matcher_tb: %0d settings changes (%0d while a trigger was in the matcher), %0d calibration words, %0d errors",
             settings_changes, busy_writes, forwarded, errors);
    if (errors != 0) begin
      $display("FAIL matcher_tb");
      $fatal(1);
    end
    $display("PASS matcher_tb");
    $finish;
  end

  initial begin
    #500ms;
    $display("FAIL matcher_tb: time-out");
    $fatal(1);
  end

endmodule

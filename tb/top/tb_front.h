// tdc side of the testbench: clocks, line, pulses and the raw-word reference
#pragma once

#include "verilated.h"

#include "bergamot/clocks.h"
#include "bergamot/frontend.h"
#include "bergamot/line.h"
#include "bergamot/pulse.h"
#include "bergamot/taps.h"

#include "tb_case.h"
#include "tb_words.h"

#include <algorithm>
#include <bitset>
#include <cmath>
#include <deque>
#include <map>
#include <memory>
#include <queue>
#include <vector>

namespace tb {

using namespace bergamot::front;

constexpr int kChannels = 32;

// A sample's bundle reaches the channel's bundle register five tdc edges after the edge that
// sampled it: two flop ranks and three encoder stages, with the pairing in the last.
constexpr int kBundleLatency = 5;

// asynchronous input changes between clock edges
struct Event {
    int64_t time;
    int kind;        // bunch reference, injection toggle flip, tdc reset
    int channel;
    int value;
    bool operator>(const Event& other) const { return time > other.time; }
};

enum { kBunch, kToggle, kReset };

struct Stimulus {
    std::vector<Interval> pulses;
    std::vector<Injection> injections;
    int expected_hits = 0;       // intervals wholly inside the checked span
};

// a field of a packed port wider than 64 bits
template <typename Wide>
inline uint32_t packed_field(const Wide& words, int low, int width)
{
    uint32_t value = 0;
    for (int bit = 0; bit < width; ++bit)
        value |= ((words[(low + bit) / 32] >> ((low + bit) % 32)) & 1u) << bit;
    return value;
}

// Moves the simulation to time t, running any delayed assignments on the way
template <typename Dut>
inline void set_time(Dut& dut, VerilatedContext& context, int64_t t)
{
    while (dut.eventsPending() && static_cast<int64_t>(dut.nextTimeSlot()) < t) {
        context.time(dut.nextTimeSlot());
        dut.eval();
    }
    context.time(static_cast<uint64_t>(t));
}

inline uint16_t pulser_seed(int channel)
{
    const uint16_t seed = static_cast<uint16_t>(0xACE1u ^ (static_cast<unsigned>(channel) * 0x9E37u));
    return seed ? seed : 0xACE1;
}

inline ClockConfig clock_config(const tb::CaseFile& file)
{
    ClockConfig clocks;
    clocks.seed = static_cast<uint64_t>(file.number("seed", 1));
    clocks.machine_drift_ps = file.number("machine_drift_ps", 150.0);
    clocks.machine_drift_period_s = file.number("machine_drift_period_us", 40.0) * 1e-6;
    clocks.tdc_jitter_ps = file.number("tdc_jitter_ps", 4.0);
    clocks.oscillator_offset_ppm = file.number("oscillator_ppm", 23.0);
    clocks.oscillator_drift_ps = file.number("oscillator_drift_ps", 400.0);
    clocks.oscillator_drift_period_s = file.number("oscillator_drift_period_us", 65.0) * 1e-6;
    clocks.phase_step_interval = static_cast<int>(file.number("phase_step_interval", 100));
    return clocks;
}

// What the tdc loop leaves to the evt side of a bench. The front-end bench has none.
struct NoEvtSide {
    template <typename Dut> void start(Dut& dut) { dut.raw_ready = 0xFFFFFFFFu; }
    template <typename Dut> void advance(Dut&, VerilatedContext&, int64_t) {}
    template <typename Dut> void tdc_edge(Dut&, int64_t, int64_t, bool) {}
    void raw_word(int, uint32_t, int64_t) {}
    template <typename Dut> void tdc_reset(Dut&, bool) {}
    void finish(Checks&) {}
    int64_t extra_time_ps() const { return 0; }
    bool done() const { return false; }
};

template <typename Dut, typename EvtSide>
int run_tdc_bench(const tb::CaseFile& file, const std::string& name, EvtSide& evt)
{
    tb::Checks checks(name);

    Corner corner = Corner::typical;
    if (!parse_corner(file.text("corner", "typical"), corner)) {
        std::printf("FAIL %s: unknown corner\n", name.c_str());
        return 1;
    }
    const ClockConfig clocks = clock_config(file);
    const TdcClock tdc(clocks);
    PulseShape shape;
    PhysicsConfig physics;
    physics.rate_hz = file.number("rate_hz", 4.0e6);
    const double temperature = file.number("temperature_c", kReferenceTemperatureC);
    const double duration_ps = file.number("duration_us", 30.0) * 1e6 + static_cast<double>(evt.extra_time_ps());
    const double quiet_ps = file.number("quiet_us", 1.5) * 1e6;   // start-up, no input
    const double stop_ps = duration_ps - 0.6e6;          // input ends, pipeline drains
    const bool pulser = file.number("pulser", 1) != 0;
    const uint32_t pulser_base = static_cast<uint32_t>(file.number("pulser_base", 300));
    const uint16_t pulser_mask = static_cast<uint16_t>(file.number("pulser_mask", 255));
    const std::string pattern = file.text("pattern", "physics");
    const double reset_at_ps = file.number("reset_at_us", -1.0) * 1e6;
    const int reset_cycles = static_cast<int>(file.number("reset_cycles", 40));
    const int phantom_channels = static_cast<int>(file.number("phantom_channels", 4));
    const uint64_t seed = clocks.seed;

    // the RTL's line model and our own copy with the same taps
    bergamot_line_setup(seed, corner == Corner::fast ? 0 : (corner == Corner::slow ? 2 : 1), kChannels);
    bergamot_line_set_temperature(temperature);
    std::vector<LineChannel> reference_line;
    for (int channel = 0; channel < kChannels; ++channel) {
        reference_line.emplace_back(make_taps(seed, channel, corner));
        reference_line.back().set_temperature(temperature);
    }

    // stimulus
    std::vector<Stimulus> stimulus(kChannels);
    long pairs = 0, pairs_apart = 0;
    const double reset_end_ps = reset_at_ps + (reset_cycles + 12) * kTdcPeriodPs;
    auto near_reset = [&](double from, double to) {
        return reset_at_ps >= 0.0 && to > reset_at_ps - 200000.0 && from < reset_end_ps + 40000.0;
    };
    for (int channel = 0; channel < kChannels; ++channel) {
        Stimulus& s = stimulus[channel];
        if (pattern == "physics") {
            PhysicsSource source(clocks, physics, shape, channel);
            s.pulses = source.intervals(quiet_ps, stop_ps);
        } else if (pattern == "double_pulse") {
            // largest pulses 25 ns apart, the pair's phase stepping against the tdc clock
            double t = quiet_ps + 997.0 * channel;
            for (int pair = 0; t < stop_ps - 100000.0; ++pair) {
                auto two = discriminate({{t, shape.amplitude_max_v}, {t + 25000.0, shape.amplitude_max_v}}, shape);
                ++pairs;
                if (two.size() == 2) ++pairs_apart;
                s.pulses.insert(s.pulses.end(), two.begin(), two.end());
                t += 150000.0 + 211.0;
            }
        } else if (pattern == "phase_sweep") {
            // isolated pulses, fine phase stepped by 37 ps and amplitude swept
            double t = quiet_ps + 53.0 * channel;
            for (int pulse = 0; t < stop_ps - 100000.0; ++pulse) {
                const double amplitude = shape.amplitude_min_v
                    * std::pow(shape.amplitude_max_v / shape.amplitude_min_v, (pulse % 17) / 16.0);
                auto one = discriminate({{t, amplitude}}, shape);
                s.pulses.insert(s.pulses.end(), one.begin(), one.end());
                t += 60000.0 + 37.0;
            }
        } else if (pattern == "before_injection") {
            // Placed below, once the injections are known.
        } else if (pattern != "none") {
            std::printf("FAIL %s: unknown pattern %s\n", name.c_str(), pattern.c_str());
            return 1;
        }
        if (pulser) {
            Pulser source(clocks, pulser_base, pulser_mask, pulser_seed(channel),
                          static_cast<int64_t>(quiet_ps / kPulserPeriodPs));
            for (;;) {
                const Injection injection = source.next();
                if (injection.fall_ps > stop_ps) break;
                if (near_reset(injection.toggle_ps - 20000.0, injection.fall_ps)) continue;
                s.injections.push_back(injection);
            }
        }
        if (pattern == "before_injection") {
            // A pulse whose trailing edge falls about 1.5 ns before the edge of k_t + 4 shares
            // that sample with the injection marker and is usually seen again at k_t + 5, so
            // the next sample brings a period marker or the pulser's hit.
            for (size_t n = 0; n < s.injections.size(); ++n) {
                const double fall = tdc.sample_time(s.injections[n].toggle_sample + kMarkerDelay)
                    - 1200.0 - 150.0 * static_cast<double>((n + static_cast<size_t>(channel)) % 5);
                s.pulses.push_back({fall - 5000.0 - 700.0 * static_cast<double>(n % 4), fall});
            }
        }
        std::vector<Interval> kept;
        for (const auto& interval : s.pulses)
            if (!near_reset(interval.rise_ps, interval.fall_ps)) kept.push_back(interval);
        s.pulses = kept;

        // pulses that touch, a pulser pulse on a physics pulse included, are one hit
        std::vector<Interval> all = s.pulses;
        for (const auto& injection : s.injections) all.push_back({injection.rise_ps, injection.fall_ps});
        std::sort(all.begin(), all.end(), [](const Interval& a, const Interval& b) { return a.rise_ps < b.rise_ps; });
        double end = -1.0;
        for (const auto& interval : all) {
            if (interval.rise_ps > end) ++s.expected_hits;
            end = std::max(end, interval.fall_ps);
        }
        for (const auto& interval : s.pulses) {
            bergamot_line_add_pulse(channel, interval.rise_ps, interval.fall_ps);
            reference_line[channel].add_pulse(interval.rise_ps, interval.fall_ps);
        }
        for (const auto& injection : s.injections) {
            bergamot_line_add_pulse(channel, injection.rise_ps, injection.fall_ps);
            reference_line[channel].add_pulse(injection.rise_ps, injection.fall_ps);
        }
    }

    // edges in integer ps, shared by the RTL and the reference
    auto edge = [&](int64_t k) { return static_cast<int64_t>(std::llround(tdc.sample_time(k))); };

    std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events;
    const int64_t last_k = tdc.first_sample_at_or_after(duration_ps);

    // The machine clock may start late, which spares the tdc domain a long SDRAM power-up.
    const int64_t first_k = std::max<int64_t>(3, 3 * (tdc.first_sample_at_or_after(file.number("tdc_start_us", 0.0) * 1e6) / 3));
    for (int64_t k = first_k; k <= last_k; k += 3) {
        // 40 MHz reference, rising 1 ps after every third tdc edge as the PLL places it
        events.push({edge(k) + 1, kBunch, 0, 1});
        events.push({(edge(k + 1) + edge(k + 2)) / 2 + 1, kBunch, 0, 0});
    }

    // The toggle reaches the first synchronizer flop between the edges that the
    // model's metastability draw picked, so both sides see it in the same sample.
    std::multimap<int64_t, int> toggle_samples;   // model sample index -> channel
    for (int channel = 0; channel < kChannels; ++channel) {
        for (const auto& injection : stimulus[channel].injections) {
            const int64_t j = injection.toggle_sample - 1;
            int64_t t = std::llround(injection.toggle_ps);
            t = std::max(t, edge(j - 1) + 2);
            t = std::min(t, edge(j) - 2);
            events.push({t, kToggle, channel, 0});
            toggle_samples.emplace(injection.toggle_sample, channel);
        }
    }

    // tdc reset in mid-traffic, with toggles flipped while it is held
    const int64_t reset_k = reset_at_ps >= 0.0 ? tdc.first_sample_at_or_after(reset_at_ps) : -1;
    if (reset_k >= 0) {
        events.push({(edge(reset_k) + edge(reset_k + 1)) / 2 + 3, kReset, 0, 0});
        events.push({(edge(reset_k + reset_cycles) + edge(reset_k + reset_cycles + 1)) / 2 + 3, kReset, 0, 1});
        for (int channel = 0; channel < phantom_channels; ++channel)
            events.push({(edge(reset_k + reset_cycles / 2) + edge(reset_k + reset_cycles / 2 + 1)) / 2 - 5,
                         kToggle, channel, 0});
    }

    // model
    auto context = std::make_unique<VerilatedContext>();
    context->timeunit(-12);
    context->timeprecision(-12);
    context->commandArgs(argument_count, arguments);
    auto dut = std::make_unique<Dut>(context.get());
    dut->clk_tdc = 0;
    dut->clk_bunch = 0;
    dut->rst_tdc_n = 0;
    dut->inject_toggle = 0;
    evt.start(*dut);
    dut->eval();

    // The reference feeds every sample's bundle through a copy of the channel's bundle
    // register, which sees the RTL's raw_ready at every edge.
    struct Bundles {
        int64_t label;
        std::vector<std::vector<Word>> words;
    };
    std::vector<FrontEndChannel> reference(kChannels);
    std::vector<BundleRegister> bundle_register(kChannels);
    std::deque<Bundles> in_flight;
    std::vector<std::vector<uint32_t>> rtl_words(kChannels), model_words(kChannels);
    std::vector<Word> out;
    uint32_t ready_now = 0;
    long refused_cycles = 0;
    std::vector<std::vector<int64_t>> toggle_labels(kChannels), stall_labels(kChannels);
    bool reference_live = false;
    bool reset_pending_release = true;      // reference restarts at the next live edge
    long old_edges = 0, new_edges = 0;
    int64_t phase_errors = 0, aligned_edges = 0, early_words = 0;
    bool first_after_reset_placed = false;
    int64_t align_k = -1;
    uint32_t toggles_now = 0;

    auto apply = [&](const Event& e) {
        set_time(*dut, *context, e.time);
        if (e.kind == kBunch) dut->clk_bunch = e.value;
        else if (e.kind == kReset) {
            dut->rst_tdc_n = e.value;
            evt.tdc_reset(*dut, e.value == 0);
            if (e.value == 0) {
                reference_live = false;
                reset_pending_release = true;
                first_after_reset_placed = false;
            }
        } else {
            toggles_now ^= 1u << e.channel;
            dut->inject_toggle = toggles_now;
        }
        dut->eval();
    };

    // sample 0 can fall before time zero with the drift, so the run starts at sample 1
    const int64_t release_k = first_k + 7;
    for (int64_t k = first_k - 2; k <= last_k; ++k) {
        const int64_t t_edge = edge(k);
        if (k == release_k) events.push({(edge(k - 1) + t_edge) / 2, kReset, 0, 1});
        while (!events.empty() && events.top().time < t_edge) {
            const Event e = events.top();
            evt.advance(*dut, *context, e.time);
            events.pop();
            apply(e);
        }
        evt.advance(*dut, *context, t_edge);

        // writes into the latency buffers happen at this edge
        ready_now = static_cast<uint32_t>(dut->raw_ready);
        if (reference_live) refused_cycles += kChannels - static_cast<long>(std::bitset<32>(ready_now).count());
        if (dut->rst_tdc_n) {
            for (int channel = 0; channel < kChannels; ++channel) {
                if (((dut->raw_valid >> channel) & 1u) && ((dut->raw_ready >> channel) & 1u)) {
                    const uint32_t raw = packed_field(dut->raw_word, 29 * channel, 29);
                    rtl_words[channel].push_back(raw);
                    const int64_t now = static_cast<int64_t>(dut->count);
                    evt.raw_word(channel, raw, now - ((now - static_cast<int64_t>(raw >> 18)) & 0x7FF));
                    if (!reference_live) ++early_words;
                }
            }
        }

        set_time(*dut, *context, t_edge);
        dut->clk_tdc = 1;
        dut->eval();

        const bool live = dut->rst_tdc_n != 0;
        if (live && reset_pending_release) {
            for (auto& channel : reference) channel.reset();
            for (auto& channel : bundle_register) channel.reset();
            in_flight.clear();
            reset_pending_release = false;
            reference_live = true;
            align_k = -1;
        }
        if (live && dut->aligned) {
            ++aligned_edges;
            if (align_k < 0) align_k = k;
            if ((k - static_cast<int64_t>(dut->count)) % 3 != 0) ++phase_errors;
        }

        // first sample after a reset that can be timed gets a pulse on every channel
        if (reset_k >= 0 && k > reset_k && live && align_k == k && !first_after_reset_placed) {
            first_after_reset_placed = true;
            for (int channel = 0; channel < kChannels; ++channel) {
                const double rise = t_edge + 2000.0 + 91.0 * channel;
                const double fall = rise + 9000.0;
                bergamot_line_add_pulse(channel, rise, fall);
                reference_line[channel].add_pulse(rise, fall);
                ++stimulus[channel].expected_hits;
            }
        }

        if (reference_live) {
            const int64_t label = live && align_k >= 0 ? static_cast<int64_t>(dut->count) : 0;
            SampleVector vector{};
            in_flight.push_back({label, std::vector<std::vector<Word>>(kChannels)});
            for (int channel = 0; channel < kChannels; ++channel) {
                reference_line[channel].sample(static_cast<double>(t_edge), vector.data());
                bool toggle = false;
                auto range = toggle_samples.equal_range(k);
                for (auto it = range.first; it != range.second; ++it)
                    if (it->second == channel) toggle = true;
                if (toggle) toggle_labels[channel].push_back(label);
                reference[channel].step(label, vector, toggle, in_flight.back().words[channel]);
                const EncoderOutput& edges = reference[channel].last_encoder_output();
                old_edges += edges.rise_period_valid + edges.fall_period_valid;
                new_edges += edges.rise_new + edges.fall_new;
            }

            if (in_flight.size() > kBundleLatency) {
                const Bundles& due = in_flight.front();
                for (int channel = 0; channel < kChannels; ++channel) {
                    const bool ready = (ready_now >> channel) & 1u;
                    if (!ready && !bundle_register[channel].empty()) stall_labels[channel].push_back(due.label);
                    out.clear();
                    bundle_register[channel].step(due.label, due.words[channel], ready, out);
                    for (const auto& word : out) model_words[channel].push_back(word.raw);
                }
                in_flight.pop_front();
            }
        }

        evt.tdc_edge(*dut, k, t_edge, live && align_k >= 0);
        if (evt.done()) break;

        const int64_t t_fall = (t_edge + edge(k + 1)) / 2;
        evt.advance(*dut, *context, t_fall);
        set_time(*dut, *context, t_fall);
        dut->clk_tdc = 0;
        dut->eval();
    }
    dut->final();

    // checks
    // The reference follows raw_ready but not the latency buffer itself, so a case whose
    // buffers are reset under it (an evt reset) says so and is compared on its events only.
    if (file.number("raw_compare", 1) != 0)
        tb::compare_channels(checks, rtl_words, model_words, "raw words of every channel");
    else
        checks.note("raw words not compared: the case expects the latency buffers to refuse words");

    // Losses, from the overflow markers that the RTL wrote. A marker follows its loss
    // within three samples. Unless a full buffer stalled the register just before, the
    // loss lies in an injection span.
    long overflow_markers = 0, lost_words = 0, behind_stall = 0, unexplained = 0;
    for (int channel = 0; channel < kChannels; ++channel)
        for (uint32_t raw : rtl_words[channel]) {
            if (((raw >> 10) & 0xFF) != kMarkerOverflow) continue;
            ++overflow_markers;
            lost_words += raw & 0x3FF;
            const int64_t marker = raw >> 18;
            auto near = [&](const std::vector<int64_t>& labels, int64_t low, int64_t high) {
                return std::any_of(labels.begin(), labels.end(), [&](int64_t label) {
                    const int64_t age = (marker - label) & 0x7FF;
                    return age >= low && age <= high;
                });
            };
            if (near(stall_labels[channel], 0, 3)) ++behind_stall;
            else if (!near(toggle_labels[channel], kSpanFirst + 1, kSpanLast + 3)) ++unexplained;
        }
    checks.note("losses: %ld overflow markers (%ld behind a full buffer), %ld words lost, raw_ready low on %ld "
                "channel cycles", overflow_markers, behind_stall, lost_words, refused_cycles);
    checks.check(unexplained == 0, "every loss is behind a full buffer or in an injection span: %ld elsewhere",
                 unexplained);
    const long min_lost = static_cast<long>(file.number("min_lost_words", 0));
    if (min_lost > 0)
        checks.check(lost_words >= min_lost, "at least %ld words lost and counted: %ld", min_lost, lost_words);

    checks.note("edges: %ld new, %ld seen a second time (%.1f%%)", new_edges, old_edges,
                new_edges ? 100.0 * old_edges / new_edges : 0.0);
    if (pattern == "phase_sweep")
        checks.check(old_edges * 5 > new_edges, "edges seen twice exercised: %ld of %ld", old_edges, new_edges);
    if (pattern == "double_pulse")
        checks.check(pairs > 0 && pairs_apart == pairs, "discriminator separates %ld of %ld largest pairs at 25 ns",
                     pairs_apart, pairs);

    // A pulser pulse may legally hide a physics pulse (the window is flagged instead), so
    // the count holds only when no injection can collide.
    if (!pulser && file.number("raw_compare", 1) != 0) {
        int hit_mismatch = 0;
        long pulses = 0, hits = 0;
        for (int channel = 0; channel < kChannels; ++channel) {
            int count = 0;
            for (uint32_t raw : rtl_words[channel])
                if (((raw >> 10) & 0xFF) < 0xC0) ++count;
            pulses += stimulus[channel].expected_hits;
            hits += count;
            if (count != stimulus[channel].expected_hits) {
                if (hit_mismatch < 3)
                    checks.note("channel %d: %d hits in the RTL for %d pulses", channel, count,
                                stimulus[channel].expected_hits);
                ++hit_mismatch;
            }
        }
        checks.check(hit_mismatch == 0 && pulses > 0,
                     "one RTL hit per discriminator pulse: %ld hits for %ld pulses, %d channels off", hits, pulses,
                     hit_mismatch);
    }
    checks.check(aligned_edges > 0 && phase_errors == 0,
                 "C mod 3 = 0 on every machine-clock edge: %ld aligned edges, %ld off phase",
                 static_cast<long>(aligned_edges), static_cast<long>(phase_errors));
    checks.check(early_words == 0, "no word written before the reference starts: %ld", static_cast<long>(early_words));
    if (reset_k >= 0)
        checks.check(first_after_reset_placed, "pulse placed in the first timed sample after the tdc reset");

    evt.finish(checks);

    for (const auto& key : file.unused()) checks.check(false, "case key %s not used", key.c_str());
    return checks.finish();
}

} // namespace tb

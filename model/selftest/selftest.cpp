// Sanity checks of the front-end model
#include "bergamot/line.h"
#include "bergamot/run.h"
#include "bergamot/walk.h"

#include <cmath>
#include <cstdio>
#include <string>

using namespace bergamot::front;

namespace {

int failures = 0;

void check(bool condition, const std::string& name)
{
    std::printf("%s  %s\n", condition ? "PASS" : "FAIL", name.c_str());
    if (!condition) ++failures;
}

SampleVector ones(int first, int last)
{
    SampleVector vector{};
    for (int i = first; i <= last; ++i) vector[i / 32] |= 1u << (i % 32);
    return vector;
}

void encoder_checks()
{
    Transitions t = find_transitions(ones(0, 49));
    check(t.rise == 50 && t.fall == 0, "rising edge after 50 taps gives code 50");

    SampleVector bubbled = ones(0, 49);
    bubbled[45 / 32] &= ~(1u << (45 % 32));
    bubbled[52 / 32] |= 1u << (52 % 32);
    t = find_transitions(bubbled);
    check(t.rise == 50 && t.fall == 0, "single bubbles either side are filtered");

    t = find_transitions(ones(20, 99));
    check(t.rise == 100 && t.fall == 20, "pulse inside the line gives rise 100 and fall 20");

    t = find_transitions(SampleVector{});
    check(t.rise == 0 && t.fall == 0 && t.all_low, "empty line has no transition");

    Encoder encoder;
    EncoderOutput out = encoder.step(ones(0, 19));
    check(out.rise_new && out.rise_code == 20, "new rising edge at 20");
    out = encoder.step(ones(0, 175));
    check(!out.rise_new && out.rise_period_valid && out.rise_period == 156, "same edge at 176 is old, period 156");

    encoder.reset();
    encoder.step(ones(0, 19));
    out = encoder.step(ones(0, 114));
    check(out.rise_new && out.rise_code == 115, "edge 95 taps beyond the previous one is new");
    encoder.reset();
    encoder.step(ones(0, 19));
    out = encoder.step(ones(0, 115));
    check(!out.rise_new && out.rise_period == 96, "edge 96 taps beyond the previous one is old");
}

void pairing_checks()
{
    std::vector<Word> words;
    EdgePairing pairing;
    EncoderOutput both;
    both.rise_new = true;
    both.rise_code = 100;
    both.fall_new = true;
    both.fall_code = 20;
    pairing.step(10, both, words);
    check(words.size() == 1 && words[0].raw == make_hit(10, 100, 20, 0), "pulse inside one sample is one hit");

    words.clear();
    EncoderOutput rise;
    rise.rise_new = true;
    rise.rise_code = 40;
    pairing.step(20, rise, words);
    EncoderOutput gap;
    gap.fall_new = true;
    gap.fall_code = 150;
    gap.rise_new = true;
    gap.rise_code = 30;
    pairing.step(21, gap, words);
    check(words.size() == 1 && words[0].raw == make_hit(20, 40, 150, 1) && pairing.open(),
          "falling edge with the larger code closes the hit before the rising edge opens one");

    words.clear();
    pairing.step(25, both, words);
    check(words.size() == 2 && words[0].raw == make_hit(21, 30, kNoTrail, 3) && words[1].raw == make_hit(25, 100, 20, 0),
          "timeout goes before the hit of the same sample");

    words.clear();
    pairing.step(30, rise, words);
    pairing.step(32, rise, words);
    check(words.size() == 1 && words[0].raw == make_hit(30, 40, kNoTrail, 2), "open hit ends at the next rising edge");
}

void front_end_checks()
{
    FrontEndChannel front;
    std::vector<Word> words;
    for (int64_t k = 100; k < 104; ++k) front.step(k, SampleVector{}, k == 100, words);
    check(words.empty(), "nothing written before the injection marker is due");
    front.step(104, SampleVector{}, false, words);
    check(words.size() == 1 && words[0].sample == 104 && words[0].raw == make_marker(100, kMarkerInjection, 0x200),
          "injection marker four samples after the toggle, carrying k_t, line low and count 0");

    words.clear();
    front.step(105, SampleVector{}, false, words);
    front.step(106, ones(0, 19), false, words);
    front.step(107, ones(60, 175), false, words);
    check(words.size() == 2 && words[0].raw == make_hit(106, 20, 60, 1)
              && words[1].raw == make_marker(107, kMarkerPeriod, 156u << 2),
          "hit before the period marker of its second sighting");

    words.clear();
    for (int64_t k = 200; k < 204; ++k) front.step(k, SampleVector{}, k == 200, words);
    front.step(204, ones(0, 49), false, words);
    check(words.size() == 1 && word_payload(words[0].raw) == 1, "line not low clears bit 9, count 1");
}

void bundle_register_checks()
{
    auto hit = [](int64_t k, int lead) { return Word{k, make_hit(k, lead, 2, 0)}; };
    std::vector<Word> written;

    // ready low: the output register and the register hold one bundle each, the rest is lost
    BundleRegister stalled;
    for (int64_t k = 300; k < 306; ++k) stalled.step(k, {hit(k, 10)}, false, written);
    check(written.empty() && stalled.pending_loss() == 4, "a stalled buffer loses every bundle after the first two");
    for (int64_t k = 306; k < 310; ++k) stalled.step(k, {}, true, written);
    check(written.size() == 3 && written[0].raw == hit(300, 10).raw && written[1].raw == hit(301, 10).raw
              && written[2].raw == make_marker(306, kMarkerOverflow, 4),
          "overflow marker alone in the first sample that finds room");

    // ready high: a bundle behind a two-word bundle is lost whole and counted in words
    BundleRegister busy;
    written.clear();
    busy.step(400, {hit(400, 10), hit(400, 20)}, true, written);
    busy.step(401, {hit(401, 30), hit(401, 40)}, true, written);
    busy.step(402, {}, true, written);
    busy.step(403, {hit(403, 50)}, true, written);
    for (int64_t k = 404; k < 408; ++k) busy.step(k, {}, true, written);
    check(written.size() == 4 && written[0].raw == hit(400, 10).raw && written[1].raw == hit(400, 20).raw
              && written[2].raw == make_marker(402, kMarkerOverflow, 2) && written[3].raw == hit(403, 50).raw,
          "bundle behind a two-word bundle lost whole, two words counted");

    // the register takes the next bundle in the cycle that it gives its last word
    BundleRegister steady;
    written.clear();
    for (int64_t k = 500; k < 510; ++k) steady.step(k, {hit(k, 60)}, true, written);
    check(written.size() == 8 && written[7].raw == hit(507, 60).raw && steady.pending_loss() == 0,
          "one-word bundles in every sample are all kept");

    // the marker leads the words of the bundle that takes it
    BundleRegister leading;
    written.clear();
    leading.step(600, {hit(600, 10)}, false, written);
    leading.step(601, {hit(601, 10)}, false, written);
    leading.step(602, {hit(602, 10), hit(602, 20)}, false, written);
    leading.step(603, {hit(603, 30)}, true, written);
    for (int64_t k = 604; k < 610; ++k) leading.step(k, {}, true, written);
    check(written.size() == 4 && written[2].raw == make_marker(603, kMarkerOverflow, 2)
              && written[3].raw == hit(603, 30).raw,
          "overflow marker goes ahead of the first bundle after a loss");

    BundleRegister saturated;
    written.clear();
    for (int64_t k = 0; k < 700; ++k) saturated.step(k, {hit(k, 10), hit(k, 20)}, false, written);
    check(saturated.pending_loss() == 1023, "lost count saturates at 1023");
}

void line_checks()
{
    bergamot_line_setup(7, 1, 2);
    const TapSet& taps = line_model().channel(1).taps();
    const double t0 = 1.0e6;
    bergamot_line_add_pulse(1, t0, t0 + 4000.0);
    uint32_t words[6];
    bergamot_line_sample(1, t0 + 3000.0, words);
    bool match = true;
    for (int i = 0; i < kTaps; ++i) {
        const bool expected = taps.position(i, false) <= 3000.0;
        if (((words[i / 32] >> (i % 32)) & 1u) != (expected ? 1u : 0u)) match = false;
    }
    check(match, "DPI sample holds the input level at t + skew - D per tap");

    bergamot_line_sample(1, t0 + 6000.0, words);
    match = true;
    for (int i = 0; i < kTaps; ++i) {
        const bool expected = taps.position(i, false) <= 6000.0 && taps.position(i, true) > 2000.0;
        if (((words[i / 32] >> (i % 32)) & 1u) != (expected ? 1u : 0u)) match = false;
    }
    check(match, "falling edge uses the falling delays");

    bergamot_line_sample(0, t0 + 3000.0, words);
    check((words[0] | words[1] | words[2] | words[3] | words[4] | words[5]) == 0, "other channel stays low");
}

void seen_twice_checks()
{
    for (Corner corner : {Corner::fast, Corner::typical, Corner::slow}) {
        const TapSet taps = make_taps(3, 5, corner);
        ClockConfig clocks;
        std::vector<Interval> input;
        const int pulses = 3000;
        for (int n = 0; n < pulses; ++n) {
            const double start = 1.0e6 + 300000.0 * n + 8333.0 * std::fmod(n * 0.61803398875, 1.0);
            input.push_back({start, start + (n % 2 ? 4000.0 : 15000.0)});
        }
        const TdcClock clock(clocks);
        const int64_t first = clock.first_sample_at_or_after(0.9e6);
        const int64_t last = clock.first_sample_at_or_after(1.0e6 + 300000.0 * pulses);
        std::vector<int64_t> toggles;
        for (int n = 0; n < pulses; ++n) toggles.push_back(clock.first_sample_at_or_after(input[n].rise_ps) - 6);
        const auto words = simulate_channel(taps, clocks, input, first, last, toggles);
        int hits = 0, trailing = 0, periods = 0;
        for (const auto& word : words) {
            if (!is_marker(word.raw)) {
                ++hits;
                if (word_trail(word.raw) != kNoTrail) ++trailing;
            } else if (word_code(word.raw) == kMarkerPeriod) {
                ++periods;
            }
        }
        check(hits == pulses && trailing == pulses && periods > pulses / 10,
              std::string("every pulse one hit at every phase, ") + corner_name(corner) + " corner ("
                  + std::to_string(hits) + " hits, " + std::to_string(periods) + " edges seen twice)");
    }
}

void double_pulse_checks()
{
    const PulseShape shape;
    check(tot_ps(shape, shape.amplitude_max_v) < double_pulse_tot_limit_ps(shape), "ToT_max below the 25 ns limit");
    const auto intervals = discriminate({{1.0e6, shape.amplitude_max_v}, {1.0e6 + 25000.0, shape.amplitude_max_v}}, shape);
    check(intervals.size() == 2, "two largest pulses 25 ns apart give two discriminator pulses");
    const TapSet taps = make_taps(1, 0, Corner::typical);
    const ClockConfig clocks;
    const TdcClock clock(clocks);
    const auto words = simulate_channel(taps, clocks, intervals, clock.first_sample_at_or_after(0.9e6),
                                        clock.first_sample_at_or_after(1.1e6));
    check(words.size() == 2 && word_trail(words[0].raw) != kNoTrail && word_trail(words[1].raw) != kNoTrail,
          "and two complete hits");

    const Interval single = discriminate({{0.0, 2.0}}, shape).at(0);
    const double expected = lead_offset_ps(shape, 2.0);
    check(std::fabs(single.rise_ps - expected) < 0.1, "numerical edge within 0.1 ps of the closed form");
}

void table_checks()
{
    Histogram histogram{};
    for (int c = 1; c <= 128; ++c) histogram[c] = 2;
    for (int c = 129; c < kTaps; ++c) histogram[c] = 1;
    const Table table = build_table(histogram, 8);
    check(table[1] == 8 && table[64] == 1016 && table[128] == 2040 && table[129] == 2052,
          "bin-centre cumulative sums normalized by M");

    check(check_flatness(histogram, 128 * 64, 8, false).status == TableStatus::built, "flat histogram passes");
    Histogram holed = histogram;
    holed[77] = 0;
    const FlatnessResult hole = check_flatness(holed, 128 * 64, 8, false);
    check(hole.status == TableStatus::empty_bin && hole.code == 77, "empty bin inside the period is refused");
    Histogram heavy = histogram;
    heavy[10] = 9;
    check(check_flatness(heavy, 128 * 64, 8, false).status == TableStatus::full_bin, "bin above M/32 is refused");

    check(period_scale(20000, 19000) == 34493 && period_scale(20000, 20000) == 0x8000
              && period_scale(40000, 20000) == 0xFFFF,
          "period scale rounds and saturates");

    const Table uniform = uniform_table(157);
    check(uniform[1] == 7 && uniform[157] == 2041, "uniform table");

    // 42.2% split pulses at N = 174 put the pulser at 73.5 bins, against 86.5 measured
    const uint32_t m18 = 1u << 18;
    const PhaseCheck biased = check_phase(m18 * 422 / 1000, 174 * 64, 86 * 16 + 8, 18);
    const PhaseCheck even = check_phase(m18 * 494 / 1000, 174 * 64, 86 * 16 + 8, 18);
    check(!biased.pass && even.pass && even.limit_q4 == 76,
          "pulser width from the split share must match the running width");
}

void lookup_checks()
{
    Table rise{}, fall{};
    rise[100] = 1000;
    fall[20] = 200;
    const LookupTimes times = lookup_times(make_hit(5, 100, 20, 1), rise, fall, 0x8000);
    check(times.lead == ((5u << 11) - 1000) && times.tot == 2048 + 800, "lookup forms t_lead and tot");
    const LookupTimes wrapped = lookup_times(make_hit(0, 100, 20, 0), rise, fall, 0x8000);
    check(wrapped.lead == (1u << 22) - 1000, "leading time wraps in 22 bits");

    WalkCoefficients walk;
    walk.a = 5;
    walk.b = -32768;
    walk.cq = 1024;
    check(walk_correction(2048, walk) == 5 - 1024 + 1, "walk quadratic in fixed point");
    walk = {0, -1, 0};
    check(walk_correction(1, walk) == -1, "arithmetic shifts round toward minus infinity");
}

void calibration_checks()
{
    CalibrationConfig config;
    config.engine.m_log2 = 14;
    const CalibrationResult first = run_calibration(config);
    const CalibrationResult again = run_calibration(config);
    check(first.status == TableStatus::built && first.rise_table == again.rise_table
              && first.fall_table == again.fall_table && first.injections == again.injections,
          "calibration is built and repeats exactly from its seed");
    check(first.max_abs_inl() < 1.0, "INL within one bin at M = 2^14 (" + std::to_string(first.max_abs_inl()) + ")");

    check(first.verdicts[0] > (1u << 14), "histogram starts after the first period blocks, not at the first injection");
    config.clocks.commensurate = true;
    const CalibrationResult commensurate = run_calibration(config);
    check(commensurate.status == TableStatus::empty_bin, "commensurate pulser is refused");

    CalibrationConfig quiet;
    quiet.engine.m_log2 = 12;
    const CollisionResult clear = probe_collision(quiet, 2000003, -100000.0, 2.0);
    const CollisionResult merged = probe_collision(quiet, 2000003, 1000.0, 2.0);
    check(clear.verdict == Verdict::accepted && merged.verdict != Verdict::accepted && merged.physics_in_span,
          "collision inside the span is refused and flagged");

    int lost = 0, foreign = 0;
    for (double offset = -60000.0; offset <= 40000.0; offset += 1000.0) {
        const CollisionResult probe = probe_collision(quiet, 3000017, offset, offset < 0 ? 0.62 : 5.0);
        if (!probe.physics_hit_intact && !probe.physics_in_span) ++lost;
        if (!probe.accepted_codes_clean) ++foreign;
    }
    check(lost == 0 && foreign == 0, "physics pulse swept across an injection is intact or in the span, and "
                                     "never lends its codes to an accepted injection");
}

// Fast corner 15 degrees below the reference, where the line is longest in taps
void cold_checks()
{
    // Clean pulses of 86 taps on a line of N = 178, before any period sample. Lead minus
    // trail is 86 when both edges share a sample and 86 - 178 when they are split.
    ChannelEngine engine{EngineSettings{}};
    int64_t k = 1000;
    uint64_t refused = 0;
    for (int n = 0; n < 1000; ++n, k += 40) {
        const bool split = n % 5 >= 3;
        const int lead = split ? 20 + n % 7 : 130 + n % 7;
        const int trail = split ? lead + 178 - 86 : lead - 86;
        engine.consume({k + 4, make_marker(k, kMarkerInjection, 0x200)});
        engine.consume({k + 6 + (split ? 1 : 0), make_hit(k + 6, lead, trail, split ? 1 : 0)});
        engine.advance(k + 12);
        if (n >= 500 && engine.last_verdict() != Verdict::accepted) ++refused;
    }
    check(refused == 0 && engine.rise_period_sum() == 157 * 64,
          "split and unsplit clean pulses pass the width test while the period is still nominal");

    CalibrationConfig config;
    config.corner = Corner::fast;
    config.temperature_c = 10.0;
    config.engine.m_log2 = 16;
    const CalibrationResult cold = run_calibration(config);
    const double width_failures = static_cast<double>(cold.verdicts[static_cast<size_t>(Verdict::width)])
        / static_cast<double>(cold.injections);
    check(cold.status == TableStatus::built && std::fabs(cold.rise_period_sum / 64.0 - cold.true_period_taps) < 1.0,
          "fast corner at 10 C is built with its rising period measured ("
              + std::to_string(cold.rise_period_sum / 64.0) + " taps against " + std::to_string(cold.true_period_taps)
              + ")");
    check(width_failures < 0.1, "width test fails " + std::to_string(100.0 * width_failures)
                                    + "% of injections, merges only");
    check(cold.max_abs_inl() < 1.0, "INL within one bin at 10 C (" + std::to_string(cold.max_abs_inl()) + ")");
}

} // namespace

int main()
{
    encoder_checks();
    pairing_checks();
    front_end_checks();
    bundle_register_checks();
    line_checks();
    seen_twice_checks();
    double_pulse_checks();
    table_checks();
    lookup_checks();
    calibration_checks();
    cold_checks();
    std::printf("%d failed\n", failures);
    return failures ? 1 : 0;
}

// Physics pulses colliding with a pulser injection
#include "bench.h"
#include "check.h"
#include "spec.h"

#include "bergamot/run.h"

#include <algorithm>
#include <cmath>
#include <set>

namespace model_tests {

using namespace bergamot::front;

namespace {

// injection span of doc/injection.rst, samples after the toggle sample
constexpr int kSpanFirst = 2;
constexpr int kSpanLast = 10;
constexpr int kMarkerPeriod = 0xF2;

int64_t lead_sample(const Word& word)
{
    return word.sample - ((word.sample - spec::word_sample(word.raw)) & 0x7FF);
}

struct Case {
    double offset_ps;          // physics leading edge against the pulser's
    double width_ps;
    const char* kind;
};

struct Tally {
    int cases = 0, accepted = 0, refused = 0, kept = 0, flagged = 0;
    int silent_loss = 0, corrupted = 0, dirty_accept = 0, pulser_outside = 0, unjudged = 0;
};

Outcome collisions(const Options& options)
{
    Outcome outcome;
    outcome.limit = "no physics hit lost or changed outside the span, accepted samples equal the pulser alone";

    BenchConfig config;
    config.physics_rate_hz = 0.0;
    Bench bench(config);
    bench.calibrate(512);
    const ChannelEngine settled = bench.engine();
    const TapSet taps = bench.line().taps();
    const PulseShape shape;

    const Pulser pulser(config.clocks, config.engine.pulser_base, config.engine.pulser_mask);
    const Injection injection = pulser.at_cycle(bench.last_cycle() + 125000);
    const int64_t k_t = injection.toggle_sample;
    const int64_t span_first = k_t + kSpanFirst, span_last = k_t + kSpanLast;
    const int64_t k_first = k_t - 8, k_last = k_t + 14;
    const double pulse_ps = injection.fall_ps - injection.rise_ps;

    std::vector<Case> cases;
    for (double amplitude : {shape.amplitude_min_v, 1.0, 2.0, shape.amplitude_max_v}) {
        const double width = tot_ps(shape, amplitude);
        for (double offset = -width - 20000.0; offset <= pulse_ps + 16000.0; offset += 100.0)
            cases.push_back({offset, width, "model pulse"});
    }
    // pulses shorter than the pulser, hidden inside it
    for (double width : {1000.0, 2000.0, 3000.0})
        for (double offset = 100.0; offset + width < pulse_ps; offset += 100.0) cases.push_back({offset, width, "hidden"});

    Tally tally;
    int hidden_lost = 0;
    const std::vector<int64_t> toggles{k_t};
    const std::vector<Interval> pulse{{injection.rise_ps, injection.fall_ps}};
    const std::vector<Word> pulser_only = simulate_channel(taps, config.clocks, pulse, k_first, k_last, toggles);
    auto in_span = [&](const Word& word) {
        const int64_t lead = lead_sample(word);
        return lead >= span_first && lead <= span_last;
    };
    auto same = [](const Word& a, const Word& b) { return a.raw == b.raw && a.sample == b.sample; };
    auto contains = [&](const std::vector<Word>& words, const Word& word) {
        return std::any_of(words.begin(), words.end(), [&](const Word& other) { return same(other, word); });
    };
    auto span_words = [&](const std::vector<Word>& words) {
        std::vector<Word> out;
        for (const auto& word : words) {
            const int code = spec::word_lead(word.raw);
            if ((code < 0xC0 || code == kMarkerPeriod) && in_span(word)) out.push_back(word);
        }
        return out;
    };
    for (const auto& word : pulser_only)
        if (!spec::is_marker(word.raw) && !in_span(word)) ++tally.pulser_outside;

    for (const Case& item : cases) {
        const Interval physics{injection.rise_ps + item.offset_ps, injection.rise_ps + item.offset_ps + item.width_ps};
        const auto physics_only = simulate_channel(taps, config.clocks, {physics}, k_first, k_last, toggles);
        const auto both = simulate_channel(taps, config.clocks, {physics, pulse[0]}, k_first, k_last, toggles);

        ChannelEngine engine = settled;
        for (const auto& word : both) engine.consume(word);
        engine.advance(k_last);
        bool accepted = engine.last_judged() && engine.last_verdict() == Verdict::accepted;
        if (!engine.last_judged()) ++tally.unjudged;

        // an acceptance rule that only asks for one hit in the span
        if (options.planted) {
            int hits = 0;
            for (const auto& word : both)
                if (!spec::is_marker(word.raw) && in_span(word)) ++hits;
            accepted = hits == 1;
        }

        ++tally.cases;
        accepted ? ++tally.accepted : ++tally.refused;
        for (const auto& word : physics_only) {
            if (spec::is_marker(word.raw)) continue;
            if (contains(both, word)) ++tally.kept;
            else if (in_span(word)) ++tally.flagged;
            else ++tally.silent_loss;
            if (!contains(both, word) && std::string(item.kind) == "hidden") ++hidden_lost;
        }
        for (const auto& word : both)
            if (!spec::is_marker(word.raw) && !in_span(word) && !contains(physics_only, word)) ++tally.corrupted;
        if (accepted) {
            const auto taken = span_words(both);
            const auto clean = span_words(pulser_only);
            const bool equal = taken.size() == clean.size()
                && std::equal(taken.begin(), taken.end(), clean.begin(), same);
            if (!equal) ++tally.dirty_accept;
        }
    }

    note("%d cases (%d hidden in the pulser, %d of their hits lost and flagged), %d accepted, %d refused",
         tally.cases, static_cast<int>(std::count_if(cases.begin(), cases.end(), [](const Case& c) {
             return std::string(c.kind) == "hidden"; })), hidden_lost, tally.accepted, tally.refused);
    note("physics hits: %d kept, %d lost inside the span (flagged), %d lost outside it", tally.kept, tally.flagged,
         tally.silent_loss);
    outcome.pass = tally.silent_loss == 0 && tally.corrupted == 0 && tally.dirty_accept == 0
        && tally.pulser_outside == 0 && tally.unjudged == 0 && tally.accepted > 0 && tally.refused > 0
        && hidden_lost > 0;
    outcome.figure = format("silent losses %d, changed hits outside the span %d, accepted with foreign codes %d, "
                            "pulser hits outside the span %d, unjudged %d", tally.silent_loss, tally.corrupted,
                            tally.dirty_accept, tally.pulser_outside, tally.unjudged);
    return outcome;
}

const Register collision_check({70, "pulser_collisions", 120.0, collisions});

} // namespace

} // namespace model_tests

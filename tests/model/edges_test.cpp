// Edges at every fine phase, edges seen twice and double pulses
#include "check.h"
#include "spec.h"

#include "bergamot/clocks.h"
#include "bergamot/frontend.h"
#include "bergamot/line.h"
#include "bergamot/pulse.h"

#include <cmath>

namespace model_tests {

using namespace bergamot::front;

namespace {

struct Condition {
    Corner corner;
    double temperature_c;
    const char* name;
};

const Condition kConditions[] = {
    {Corner::fast, 10.0, "fast, 15 C cold"},
    {Corner::fast, 25.0, "fast"},
    {Corner::typical, 25.0, "typical"},
    {Corner::slow, 25.0, "slow"},
    {Corner::slow, 40.0, "slow, 15 C hot"},
};

// Hit words of one input, from the model's front end and from the rules written out here
struct Run {
    std::vector<uint32_t> model;
    std::vector<uint32_t> spec;
    int old_rising = 0;
};

Run run(LineChannel& line, const TdcClock& tdc, const std::vector<Interval>& input, spec::OldEdgeRule rule)
{
    line.clear();
    for (const auto& interval : input) line.add_pulse(interval.rise_ps, interval.fall_ps);
    const int64_t k_first = tdc.first_sample_at_or_after(input.front().rise_ps) - 3;

    FrontEndChannel front;
    spec::FrontEnd reference(rule);
    std::vector<Word> words;
    std::vector<spec::HitWord> spec_words;
    SampleVector vector{};
    Run result;
    for (int64_t k = k_first; k <= k_first + 14; ++k) {
        line.sample(tdc.sample_time(k), vector.data());
        front.step(k, vector, false, words);
        spec::Vector copy{};
        std::copy(vector.begin(), vector.end(), copy.begin());
        reference.step(k, copy, spec_words);
        if (front.last_encoder_output().rise_period_valid) ++result.old_rising;
    }
    for (const auto& word : words)
        if (!spec::is_marker(word.raw)) result.model.push_back(word.raw);
    for (const auto& word : spec_words) result.spec.push_back(word.raw);
    return result;
}

int trailed(const std::vector<uint32_t>& hits)
{
    int count = 0;
    for (uint32_t raw : hits)
        if (spec::word_trail(raw) != spec::kNoTrail) ++count;
    return count;
}

Outcome edges_once(const Options& options)
{
    Outcome outcome;
    outcome.limit = "one hit per isolated pulse, two for small-then-largest, at every 5 ps phase and condition";
    const spec::OldEdgeRule rule = options.planted ? spec::OldEdgeRule::previous_reported
                                                   : spec::OldEdgeRule::code_difference;
    const PulseShape shape;
    const double smallest = tot_ps(shape, shape.amplitude_min_v);
    const double largest = tot_ps(shape, shape.amplitude_max_v);
    const ClockConfig clocks;
    const TdcClock tdc(clocks);
    const double step_ps = 5.0;
    const int phases = static_cast<int>(kTdcPeriodPs / step_ps);

    int single_bad = 0, double_bad = 0, model_pulse_bad = 0, mismatches = 0, cases = 0;
    for (const Condition& condition : kConditions) {
        TapSet taps = make_taps(1, 0, condition.corner);
        LineChannel line(taps);
        line.set_temperature(condition.temperature_c);
        int seen_twice = 0;
        for (int p = 0; p < phases; ++p) {
            const double t0 = tdc.sample_time(100000 + 40 * p) + p * step_ps;
            auto judge = [&](const std::vector<Interval>& input, size_t expected, int& bad) {
                const Run result = run(line, tdc, input, rule);
                const auto& hits = options.planted ? result.spec : result.model;
                if (hits.size() != expected || trailed(hits) != static_cast<int>(expected)) ++bad;
                if (!options.planted && result.model != result.spec) ++mismatches;
                ++cases;
                return result;
            };
            const Run isolated = judge({{t0, t0 + smallest}}, 1, single_bad);
            if (isolated.old_rising) ++seen_twice;
            judge({{t0, t0 + largest}}, 1, single_bad);

            // the case of the specification, a 2.5 ns pulse and the largest 15 ns later
            judge({{t0, t0 + 2500.0}, {t0 + 15000.0, t0 + 15000.0 + largest}}, 2, double_bad);

            // the model's smallest pulse and its largest 25 ns later
            const double peak = t0 - lead_offset_ps(shape, shape.amplitude_min_v);
            const auto pair = discriminate({{peak, shape.amplitude_min_v}, {peak + 25000.0, shape.amplitude_max_v}}, shape);
            if (pair.size() != 2) ++model_pulse_bad;
            else judge(pair, 2, model_pulse_bad);
        }
        note("%-16s  edges seen twice %.1f%% (specification %s)", condition.name, 100.0 * seen_twice / phases,
             condition.temperature_c < 20 ? "8%" : condition.temperature_c > 30 ? "37%" :
             condition.corner == Corner::fast ? "15%" : condition.corner == Corner::typical ? "22%" : "29%");
    }
    if (mismatches) note("%d inputs where the model's hit words differ from doc/interface.rst", mismatches);
    outcome.pass = single_bad == 0 && double_bad == 0 && model_pulse_bad == 0 && mismatches == 0;
    outcome.figure = format("%d cases, wrong hit count: isolated %d, 15 ns pair %d, model pulse pair %d, "
                            "%d differ from the interface rules", cases, single_bad, double_bad, model_pulse_bad,
                            mismatches);
    return outcome;
}

Outcome double_pulse(const Options& options)
{
    Outcome outcome;
    outcome.limit = "two hits with trailing edges at every phase and corner";
    PulseShape shape;
    if (options.planted) {
        // the reference's ratio of 10 with ToT_max = 25 ns
        const double r = shape.amplitude_max_v / shape.threshold_v;
        const double sigma = 25000.0 / (2.0 * std::sqrt(2.0 * std::log(r)));
        shape.fwhm_ps = sigma * 2.0 * std::sqrt(2.0 * std::log(2.0));
    }
    const double sigma = shape.fwhm_ps / (2.0 * std::sqrt(2.0 * std::log(2.0)));
    const double r = shape.amplitude_max_v / shape.threshold_v;
    const double tot_max = 2.0 * sigma * std::sqrt(2.0 * std::log(r));
    const double tot_limit = 25000.0 * std::sqrt(std::log(r) / std::log(2.0 * r));
    const double dip = 2.0 * shape.amplitude_max_v * std::exp(-12500.0 * 12500.0 / (2.0 * sigma * sigma));
    note("ToT_max %.2f ns against %.2f ns, midpoint sum %.3f V against %.2f V", tot_max / 1000.0, tot_limit / 1000.0,
         dip, shape.threshold_v);

    const ClockConfig clocks;
    const TdcClock tdc(clocks);
    int bad = 0, cases = 0;
    for (Corner corner : {Corner::fast, Corner::typical, Corner::slow}) {
        LineChannel line(make_taps(1, 0, corner));
        for (int p = 0; p < 128; ++p) {
            const double peak = tdc.sample_time(200000 + 40 * p) + p * kTdcPeriodPs / 128.0;
            const auto input = discriminate({{peak, shape.amplitude_max_v}, {peak + 25000.0, shape.amplitude_max_v}}, shape);
            const Run result = run(line, tdc, input, spec::OldEdgeRule::code_difference);
            ++cases;
            if (input.size() != 2 || result.model.size() != 2 || trailed(result.model) != 2) ++bad;
        }
    }
    outcome.pass = bad == 0 && tot_max < tot_limit && dip < shape.threshold_v;
    outcome.figure = format("%d of %d phases not resolved, ToT_max %.2f ns, dip %.3f V", bad, cases, tot_max / 1000.0, dip);
    return outcome;
}

const Register edges_check({50, "edges_once", 120.0, edges_once});
const Register double_check({60, "double_pulse", 60.0, double_pulse});

} // namespace

} // namespace model_tests

// Random and line-model vectors through the RTL encoder and pairing, word for word against the model
#include "Vcross_bench.h"
#include "verilated.h"

#include "bergamot/frontend.h"
#include "bergamot/line.h"
#include "bergamot/taps.h"

#include <cstdio>
#include <cstdlib>
#include <map>
#include <random>
#include <string>
#include <vector>

using namespace bergamot::front;

namespace {

// tdc_front_pkg::ENCODER_LATENCY
constexpr int kLatency = 3;
constexpr uint32_t kSampleMask = 0x7FF;

struct Expected {
    EncoderOutput edges;
    std::vector<uint32_t> words;
    bool open = false;
    bool unpaired = false;
};

// samples with two marks in one group, found the way the interface defines the marks
bool shares_group(const SampleVector& v)
{
    auto bit = [&](int i) { return sample_bit(v, i < 0 ? 0 : (i > kTaps - 1 ? kTaps - 1 : i)); };
    int filtered[kTaps];
    for (int i = 0; i < kTaps; ++i) filtered[i] = (bit(i - 1) + bit(i) + bit(i + 1)) >= 2;
    for (int group = 0; group < 12; ++group) {
        int marks = 0;
        for (int c = 16 * group; c < 16 * group + 16; ++c)
            if (c > 0 && filtered[c - 1] != filtered[c]) ++marks;
        if (marks > 1) return true;
    }
    return false;
}

class Bench {
public:
    explicit Bench(VerilatedContext& context) : dut_(&context) {}

    void reset(int cycles)
    {
        // Empty samples close any open hit, and further cycles bring their outputs out
        // of the pipeline before the reset clears it.
        for (int i = 0; i <= kLatency; ++i) tick(SampleVector{}, true);
        for (int i = 0; i < kLatency; ++i) tick(SampleVector{}, false);
        dut_.rst_n = 0;
        for (int i = 0; i < cycles; ++i) tick(SampleVector{}, false);
        dut_.rst_n = 1;
        // the encoder drops the samples taken before its live token fills
        for (int i = 0; i < 2 * kLatency; ++i) tick(SampleVector{}, false);
        encoder_.reset();
        pairing_.reset();
    }

    void step(const SampleVector& v) { tick(v, true); }

    int errors() const { return errors_; }
    long samples() const { return samples_; }
    long words() const { return words_; }
    long shared() const { return shared_; }
    long unpaired() const { return unpaired_; }
    long periods() const { return periods_; }
    long both_edges() const { return both_edges_; }

private:
    void tick(const SampleVector& v, bool compare)
    {
        const int64_t k = next_;
        ++next_;
        if (compare) {
            Expected e;
            e.edges = encoder_.step(v);
            std::vector<Word> out;
            pairing_.step(k, e.edges, out);
            for (const Word& w : out) e.words.push_back(w.raw);
            e.open = pairing_.open();
            e.unpaired = pairing_.unpaired();
            expected_[k] = e;
            ++samples_;
            words_ += static_cast<long>(out.size());
            shared_ += shares_group(v);
            unpaired_ += e.unpaired;
            periods_ += e.edges.rise_period_valid + e.edges.fall_period_valid;
            both_edges_ += e.edges.rise_new && e.edges.fall_new;
        }

        for (int j = 0; j < 6; ++j) dut_.taps[j] = v[static_cast<size_t>(j)];
        dut_.sample = static_cast<uint32_t>(k - kLatency) & kSampleMask;
        dut_.clk = 0;
        dut_.eval();
        dut_.clk = 1;
        dut_.eval();

        check_encoder(k - (kLatency - 1));
        check_pairing(k - kLatency);
    }

    void report(int64_t k, const char* what, long got, long want)
    {
        if (errors_ < 20)
            std::printf("FAIL sample %lld: %s is %ld (0x%lx), model %ld (0x%lx)\n", static_cast<long long>(k), what,
                        got, got, want, want);
        ++errors_;
    }

    void check_encoder(int64_t k)
    {
        auto it = expected_.find(k);
        if (it == expected_.end()) return;
        const EncoderOutput& e = it->second.edges;
        if (dut_.rise_new != e.rise_new) report(k, "rise_new", dut_.rise_new, e.rise_new);
        if (e.rise_new && dut_.rise_code != e.rise_code) report(k, "rise_code", dut_.rise_code, e.rise_code);
        if (dut_.fall_new != e.fall_new) report(k, "fall_new", dut_.fall_new, e.fall_new);
        if (e.fall_new && dut_.fall_code != e.fall_code) report(k, "fall_code", dut_.fall_code, e.fall_code);
        if (dut_.rise_period_valid != e.rise_period_valid)
            report(k, "rise_period_valid", dut_.rise_period_valid, e.rise_period_valid);
        if (e.rise_period_valid && dut_.rise_period != e.rise_period)
            report(k, "rise_period", dut_.rise_period, e.rise_period);
        if (dut_.fall_period_valid != e.fall_period_valid)
            report(k, "fall_period_valid", dut_.fall_period_valid, e.fall_period_valid);
        if (e.fall_period_valid && dut_.fall_period != e.fall_period)
            report(k, "fall_period", dut_.fall_period, e.fall_period);
        if (dut_.line_low != e.line_low) report(k, "line_low", dut_.line_low, e.line_low);
    }

    void check_pairing(int64_t k)
    {
        auto it = expected_.find(k);
        if (it == expected_.end()) return;
        const Expected& e = it->second;
        std::vector<uint32_t> got;
        if (dut_.word_valid & 1u) got.push_back(dut_.first_word);
        if (dut_.word_valid & 2u) got.push_back(dut_.second_word);
        if (dut_.word_valid == 2u) report(k, "word_valid", dut_.word_valid, 3);
        if (got.size() != e.words.size()) {
            report(k, "word count", static_cast<long>(got.size()), static_cast<long>(e.words.size()));
        } else {
            for (size_t i = 0; i < got.size(); ++i)
                if (got[i] != e.words[i]) report(k, i ? "second word" : "first word", got[i], e.words[i]);
            // the channel queues the first word as its distance and trailing-edge flag
            if (!got.empty()) {
                const long back = static_cast<long>((k - word_sample(e.words[0])) & kSampleMask);
                const long no_trail = word_trail(e.words[0]) == kNoTrail;
                if (dut_.first_back != back) report(k, "first_back", dut_.first_back, back);
                if (dut_.first_no_trail != no_trail) report(k, "first_no_trail", dut_.first_no_trail, no_trail);
            }
        }
        if (dut_.open != e.open) report(k, "open", dut_.open, e.open);
        if (dut_.unpaired != e.unpaired) report(k, "unpaired", dut_.unpaired, e.unpaired);
        expected_.erase(it);
    }

    Vcross_bench dut_;
    Encoder encoder_;
    EdgePairing pairing_;
    std::map<int64_t, Expected> expected_;
    int64_t next_ = 0;
    int errors_ = 0;
    long samples_ = 0, words_ = 0, shared_ = 0, unpaired_ = 0, periods_ = 0, both_edges_ = 0;
};

void set_bit(SampleVector& v, int tap, bool level)
{
    const uint32_t mask = 1u << (tap % 32);
    auto& word = v[static_cast<size_t>(tap / 32)];
    word = level ? (word | mask) : (word & ~mask);
}

// a few levels changing at random codes, with an occasional single-tap bubble
SampleVector transitions(std::mt19937_64& random, int count, int widest)
{
    std::uniform_int_distribution<int> code(1, kTaps - 1);
    std::uniform_int_distribution<int> width(1, widest);
    std::vector<int> cuts;
    int at = code(random);
    for (int i = 0; i < count && at < kTaps; ++i) {
        cuts.push_back(at);
        at += width(random);
    }
    bool level = random() & 1u;
    SampleVector v{};
    size_t next = 0;
    for (int tap = 0; tap < kTaps; ++tap) {
        while (next < cuts.size() && cuts[next] == tap) {
            level = !level;
            ++next;
        }
        set_bit(v, tap, level);
    }
    if (random() % 4 == 0) {
        const int tap = code(random);
        set_bit(v, tap, !sample_bit(v, tap));
    }
    return v;
}

} // namespace

int main(int argc, char** argv)
{
    VerilatedContext context;
    context.commandArgs(argc, argv);
    uint64_t seed = 1;
    long per_mode = 40000;
    for (int i = 1; i + 1 < argc; ++i) {
        if (std::string(argv[i]) == "--seed") seed = std::strtoull(argv[i + 1], nullptr, 0);
        if (std::string(argv[i]) == "--samples") per_mode = std::strtol(argv[i + 1], nullptr, 0);
    }
    std::mt19937_64 random(seed);
    Bench bench(context);
    bench.reset(8);

    // uniformly random bits: many marks per group, bubbles everywhere
    for (long i = 0; i < per_mode; ++i) {
        SampleVector v;
        for (auto& word : v) word = static_cast<uint32_t>(random());
        bench.step(v);
    }

    // zero to five transitions, some closer than a group
    for (long i = 0; i < per_mode; ++i) {
        const int count = static_cast<int>(random() % 6);
        bench.step(transitions(random, count, random() % 2 ? 15 : 120));
    }

    bench.reset(3);

    // line model at each corner, pulses from 0.3 to 20 ns with gaps from 0.3 to 30 ns
    for (int corner = 0; corner < 3; ++corner) {
        LineChannel line(make_taps(seed + static_cast<uint64_t>(corner), 0, static_cast<Corner>(corner)));
        std::uniform_real_distribution<double> width(300.0, 20000.0);
        std::uniform_real_distribution<double> gap(300.0, 30000.0);
        double edge = 1000.0;
        for (long i = 0; i < per_mode; ++i) {
            const double t = static_cast<double>(i) * kTdcPeriodPs + 500000.0;
            while (edge < t + 20000.0) {
                const double high = width(random);
                line.add_pulse(edge, edge + high);
                edge += high + gap(random);
            }
            line.discard_before(t - 500000.0);
            SampleVector v{};
            line.sample(t, v.data());
            bench.step(v);
        }
    }

    for (int i = 0; i < 8; ++i) bench.step(SampleVector{});

    std::printf("cross_check seed %llu: %ld samples, %ld hit words, %ld samples with two marks in a group, "
                "%ld unpaired edges, %ld period samples, %ld samples with both edges new\n",
                static_cast<unsigned long long>(seed), bench.samples(), bench.words(), bench.shared(),
                bench.unpaired(), bench.periods(), bench.both_edges());
    if (bench.errors() || bench.samples() == 0 || bench.shared() == 0 || bench.unpaired() == 0) {
        std::printf("FAIL cross_check: %d mismatches\n", bench.errors());
        return 1;
    }
    std::printf("PASS cross_check\n");
    return 0;
}

// Back-end known answers: CRC-32, SECDED, one hand-computed event
#include "check.h"
#include "spec.h"

#include <random>

#ifndef MODEL_TESTS_NO_BACKEND
#include "bergamot/backend.h"
#endif

namespace model_tests {

namespace {

#ifdef MODEL_TESTS_NO_BACKEND

Outcome missing(const Options&)
{
    return {false, "model/include/bergamot/backend.h not found, back end not built", "back end present"};
}

const Register known_check({80, "backend_known_answers", 10.0, missing});
const Register uniform_check({85, "backend_uniform_table", 10.0, missing});
const Register no_trail_check({87, "no_trail_window", 10.0, missing});

#else

using namespace bergamot::backend;

struct Secded {
    int words = 0, wrong_code = 0, single_bad = 0, double_bad = 0;
};

Secded secded(int data_bits, const Options& options)
{
    Secded result;
    std::mt19937_64 random(0x5EC0DEDull + static_cast<uint64_t>(data_bits));
    const int total = data_bits + secded_check_bits(data_bits);
    const uint64_t mask = (uint64_t{1} << data_bits) - 1;
    std::vector<uint64_t> patterns{0, mask, 0x5555555555555555ull & mask, 0xAAAAAAAAAAAAAAAAull & mask};
    for (int i = 0; i < 60; ++i) patterns.push_back(random() & mask);

    for (uint64_t data : patterns) {
        ++result.words;
        uint64_t word = secded_encode(data, data_bits);
        if (options.planted) word ^= uint64_t{1} << data_bits;
        if (secded_check_bits(data_bits) != spec::secded_check_bits(data_bits)
            || word != spec::secded_encode(data, data_bits))
            ++result.wrong_code;
        for (int i = 0; i < total; ++i) {
            const EccResult single = secded_decode(word ^ (uint64_t{1} << i), data_bits);
            if (single.status != EccStatus::corrected || single.data != data) ++result.single_bad;
            for (int j = i + 1; j < total; ++j) {
                const EccResult pair = secded_decode(word ^ (uint64_t{1} << i) ^ (uint64_t{1} << j), data_bits);
                if (pair.status != EccStatus::uncorrectable) ++result.double_bad;
            }
        }
    }
    return result;
}

// The event of this case was computed by hand from doc/interface.rst. Window start
// 1000 - 600 = 400. Channel 3: a hit at sample 300 lies outside the widened window, the hit
// at 405 gives t_lead 828140, tot 2698, walk -427 and t_rel 9367, and the hit at 410
// without a trailing edge keeps t_lead 839420 (no walk term), so t_rel 20220. Channel 7 has
// an injection at 402 (span 404 to 412) and no hits.
std::vector<uint64_t> event_case()
{
    std::array<ChannelState, kChannels> channels;
    ChannelState& three = channels[3];
    three.table.set_entry(0, 0, 100, 1300);
    three.table.set_entry(0, 1, 50, 650);
    three.table.set_entry(0, 0, 20, 260);
    three.table.set_walk(200, -16384, 28500);
    three.table.set_calibrated(0, true);
    auto hit = [](int64_t k, uint32_t lead, uint32_t trail, uint32_t tot) {
        return RawWord{k, (static_cast<uint32_t>(k & 0x7FF) << 18) | (lead << 10) | (trail << 2) | tot};
    };
    three.words = {hit(300, 100, 50, 1), hit(405, 100, 50, 1), hit(410, 20, 0xFF, 3)};
    ChannelState& seven = channels[7];
    seven.table.set_calibrated(0, true);
    seven.words = {RawWord{402, (402u << 18) | (0xF0u << 10) | (1u << 9)}};

    Trigger trigger;
    trigger.stamp = 1000;
    trigger.clock_epoch = 2;
    trigger.number = 5;
    return build_event(trigger, channels, MatchConfig{}, 0);
}

const std::vector<uint64_t> kEvent = {
    0xA4030002000003E8ull,   // flag 58, 3 words, epoch 2, stamp 1000
    0x10C024970A8A6432ull,   // channel 3, t_rel 9367, tot 2698, codes 100 and 50
    0x10D04EFC3FFF14FFull,   // channel 3, no trailing edge, t_rel 20220, tot 16383, code 20
    0x51D0000000000000ull,   // channel 7, injection
    0xE000500036589E8Dull,   // trigger 5, CRC-32
};

Outcome known_answers(const Options& options)
{
    Outcome outcome;
    outcome.limit = "CRC 0xCBF43926, every single error corrected, every double detected, event equal";
    std::string text = "123456789";
    if (options.planted) text[4] ^= 0x01;
    const uint32_t crc = crc32(reinterpret_cast<const uint8_t*>(text.data()), text.size());
    const uint32_t reference = spec::crc32(reinterpret_cast<const uint8_t*>(text.data()), text.size());

    const Secded raw = secded(kRawBits, options);
    const Secded table = secded(kTableBits, options);

    std::vector<uint64_t> event = event_case();
    if (options.planted && !event.empty()) event.back() ^= 0x01;
    int differing = event.size() == kEvent.size() ? 0 : static_cast<int>(std::max(event.size(), kEvent.size()));
    for (size_t i = 0; i < std::min(event.size(), kEvent.size()); ++i) {
        if (event[i] != kEvent[i]) {
            ++differing;
            note("event word %zu: model %016llX, expected %016llX", i, static_cast<unsigned long long>(event[i]),
                 static_cast<unsigned long long>(kEvent[i]));
        }
    }

    note("SECDED (36,29): %d words, %d codewords differ from the interface, %d single and %d double errors mishandled",
         raw.words, raw.wrong_code, raw.single_bad, raw.double_bad);
    note("SECDED (18,12): %d words, %d codewords differ from the interface, %d single and %d double errors mishandled",
         table.words, table.wrong_code, table.single_bad, table.double_bad);
    outcome.pass = crc == 0xCBF43926u && reference == 0xCBF43926u && raw.wrong_code + raw.single_bad + raw.double_bad == 0
        && table.wrong_code + table.single_bad + table.double_bad == 0 && differing == 0;
    outcome.figure = format("CRC 0x%08X, SECDED faults %d, event words differing %d of %zu", crc,
                            raw.wrong_code + raw.single_bad + raw.double_bad + table.wrong_code + table.single_bad
                                + table.double_bad,
                            differing, kEvent.size());
    return outcome;
}

// uniform table of doc/injection.rst
Outcome uniform_table(const Options& options)
{
    Outcome outcome;
    outcome.limit = "E(c) = ((2c - 1) * 1024 + N / 2) / N for codes 1 to 191, N = 157";
    const int period = 157;
    TableRam table;
    table.set_uniform(0, period);
    int differing = 0, first = 0;
    for (int code = 1; code < 192; ++code) {
        const int shifted = options.planted ? code + 1 : code;
        const uint32_t expected = std::min<uint32_t>(4095, static_cast<uint32_t>(((2 * shifted - 1) * 1024 + period / 2) / period));
        const uint32_t value = table.read(TableRam::address(0, 0, code));
        if (value != expected) {
            if (!differing) first = code;
            ++differing;
        }
    }
    outcome.pass = differing == 0;
    outcome.figure = differing ? format("%d of 191 entries differ, first at code %d (model %u, expected %u)", differing,
                                        first, table.read(TableRam::address(0, 0, first)),
                                        static_cast<uint32_t>(((2 * first - 1) * 1024 + period / 2) / period))
                               : std::string("all 191 entries equal");
    return outcome;
}

// Hits without a trailing edge from two cycles before the window to four after it,
// at every leading code, with the walk fitted by walk_residual (doc/model_tests.rst).
// A hit must keep its leading time, carry its flag and be kept exactly when that
// time lies in the window. The planted input expects the walk at tot 16383 instead.
Outcome no_trail_window(const Options& options)
{
    Outcome outcome;
    outcome.limit = "t_rel = t_lead - ws, no_trail set, kept exactly inside the window, last cycle included";
    const MatchConfig config;
    const int32_t a = 1005, b = -36963, cq = 30559;
    const int64_t walk_at_max = spec::walk(kTotMax, a, b, cq);
    const int64_t window_start = 1000 - config.offset;
    const uint32_t start_u = static_cast<uint32_t>(window_start & 0x7FF) << 11;

    int hits = 0, kept = 0, wrong = 0, last_cycle_kept = 0;
    for (int distance = -2; distance < config.width + config.late; ++distance) {
        for (int code = 1; code < 192; code += 2) {
            std::array<ChannelState, kChannels> channels;
            ChannelState& state = channels[5];
            state.table.set_uniform(0, 157);
            state.table.set_walk(a, b, cq);
            state.table.set_calibrated(0, true);
            const int64_t k = window_start + distance;
            const uint32_t raw = (static_cast<uint32_t>(k & 0x7FF) << 18) | (static_cast<uint32_t>(code) << 10)
                               | (uint32_t{kNoTrail} << 2) | 3u;
            state.words = {RawWord{k, raw}};
            Trigger trigger;
            trigger.stamp = 1000;
            const std::vector<uint64_t> event = build_event(trigger, channels, config, 0);

            // expected words from doc/interface.rst
            const uint32_t entry = static_cast<uint32_t>(((2 * code - 1) * 1024 + 157 / 2) / 157);
            const uint32_t t_lead = ((static_cast<uint32_t>(k & 0x7FF) << 11) - ((entry * 0x8000u) >> 15)) & 0x3FFFFF;
            const int64_t walk = options.planted ? walk_at_max : 0;
            const int32_t t_rel = spec::signed22(static_cast<uint32_t>(int64_t{t_lead} - walk) - start_u);
            const bool inside = t_rel >= 0 && t_rel < (config.width << 11);
            const uint64_t word = make_hit(5, false, true, t_rel, kTotMax, code, kNoTrail);

            ++hits;
            const bool found = event.size() == 3 && event[1] == word;
            const bool empty = event.size() == 2;
            if (inside ? !found : !empty) {
                if (wrong < 3)
                    note("sample %+d, code %d: expected %s, got %zu words%s", distance, code,
                         inside ? format("t_rel %d", t_rel).c_str() : "no hit", event.size() - 2,
                         event.size() == 3 ? format(" (t_rel %lld)", static_cast<long long>((event[1] >> 32) & 0xFFFFF))
                                                 .c_str()
                                           : "");
                ++wrong;
            }
            if (found) {
                ++kept;
                if (distance == config.width - 1) ++last_cycle_kept;
            }
        }
    }
    note("walk at tot 16383 with these coefficients: %lld u", static_cast<long long>(walk_at_max));
    outcome.pass = wrong == 0 && last_cycle_kept > 0;
    outcome.figure = format("%d hits, %d kept, %d in the window's last cycle, %d differing", hits, kept,
                            last_cycle_kept, wrong);
    return outcome;
}

const Register known_check({80, "backend_known_answers", 60.0, known_answers});
const Register uniform_check({85, "backend_uniform_table", 10.0, uniform_table});
const Register no_trail_check({87, "no_trail_window", 30.0, no_trail_window});

#endif

} // namespace

} // namespace model_tests

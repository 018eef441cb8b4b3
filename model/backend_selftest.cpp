// Known-answer tests of the back end
#include "bergamot/backend.h"

#include <cstdio>
#include <cstring>
#include <memory>
#include <random>

using namespace bergamot::backend;

namespace {

int failures = 0;

void check(bool condition, const char* what) {
    if (!condition) {
        ++failures;
        std::printf("FAIL %s\n", what);
    }
}

void test_crc() {
    const char* text = "123456789";
    check(crc32(reinterpret_cast<const uint8_t*>(text), std::strlen(text)) == 0xCBF43926u,
          "CRC-32 of 123456789");
}

void test_secded(int data_bits, int words) {
    const int total = data_bits + secded_check_bits(data_bits);
    std::mt19937_64 random(0xB0A7 + static_cast<unsigned>(data_bits));
    int singles = 0, doubles = 0, single_fail = 0, double_fail = 0;

    for (int n = 0; n < words; ++n) {
        uint64_t data = random() & ((uint64_t{1} << data_bits) - 1);
        uint64_t word = secded_encode(data, data_bits);
        EccResult clean = secded_decode(word, data_bits);
        if (clean.status != EccStatus::clean || clean.data != data) ++single_fail;

        for (int i = 0; i < total; ++i) {
            EccResult one = secded_decode(word ^ (uint64_t{1} << i), data_bits);
            ++singles;
            if (one.status != EccStatus::corrected || one.data != data) ++single_fail;
            for (int j = i + 1; j < total; ++j) {
                EccResult two = secded_decode(word ^ (uint64_t{1} << i) ^ (uint64_t{1} << j), data_bits);
                ++doubles;
                if (two.status != EccStatus::uncorrectable) ++double_fail;
            }
        }
    }

    std::printf("SECDED (%d,%d): %d single and %d double errors, %d and %d missed\n", total,
                data_bits, singles, doubles, single_fail, double_fail);
    check(single_fail == 0, "SECDED corrects every single error");
    check(double_fail == 0, "SECDED detects every double error");
}

uint32_t raw_hit(int sample, int lead, int trail, int tot) {
    return (uint32_t(sample & 0x7FF) << 18) | (uint32_t(lead) << 10) | (uint32_t(trail) << 2) | uint32_t(tot);
}

// Worked by hand:
//   S = 0x8800 (1.0625), E(0,0,80) = 1100, E(0,1,60) = 820
//   fine_lead  = 1100 * 34816 >> 15 = 1168, fine_trail = 820 * 34816 >> 15 = 871
//   t_lead  = 1000 * 2048 - 1168 = 2046832
//   t_trail = 1002 * 2048 - 871  = 2051225, tot = 4393
//   A = -500, B = 3000, Cq = -20000
//   (3000 * 4393) >>> 16 = 13179000 / 65536 = 201
//   (4393 * 4393) >> 10 = 19298449 / 1024 = 18846
//   (-20000 * 18846) >>> 22 = floor(-376920000 / 4194304) = -90
//   walk = -500 + 201 - 90 = -389, t_corr = 2047221
//   ws = 995, t_rel = 2047221 - 995 * 2048 = 9461, inside 12 << 11 = 24576
void test_lookup() {
    TableRam table;
    table.set_entry(0, 0, 80, 1100);
    table.set_entry(0, 1, 60, 820);
    table.set_walk(-500, 3000, -20000);
    table.set_calibrated(0, true);

    WalkCoefficients walk = read_walk(table);
    check(walk.a == -500 && walk.b == 3000 && walk.cq == -20000, "walk coefficients round trip");
    check(table.read_period_scale(0) == 0x8000 && table.read_period_scale(1) == 0x8000,
          "period scales start at 0x8000");
    table.set_period_scale(1, 0x7A5C);
    check(table.read_period_scale(1) == 0x7A5C && table.read_period_scale(0) == 0x8000,
          "period scale of one bank round trip");

    Correction c = correct_hit(raw_hit(1000, 80, 60, 2), 0, table, 0x8800, walk, 995, 12);
    check(c.t_lead == 2046832, "t_lead");
    check(c.t_trail == 2051225, "t_trail");
    check(c.tot == 4393, "tot");
    check(c.walk == -389, "walk");
    check(c.t_corr == 2047221, "t_corr");
    check(c.t_rel == 9461 && c.kept, "t_rel and cut");

    // no trailing edge gives the largest ToT and no walk term
    Correction open = correct_hit(raw_hit(1000, 80, 0xFF, 3), 0, table, 0x8800, walk, 995, 12);
    check(open.tot == kTotMax, "ToT without trailing edge");
    check(open.walk == 0 && open.t_corr == open.t_lead && open.t_lead == 2046832, "no walk without trailing edge");
    check(open.t_rel == 9072 && open.kept, "t_rel without trailing edge");

    // same hit one cycle before the window start is cut
    Correction early = correct_hit(raw_hit(1000, 80, 60, 2), 0, table, 0x8800, walk, 1001, 12);
    check(early.t_rel == 9461 - 6 * 2048 && !early.kept, "exact cut before the window");

    // window start wrapping through the 11-bit sample index
    Correction wrapped = correct_hit(raw_hit(3, 80, 60, 2), 0, table, 0x8000, WalkCoefficients{}, 2046, 12);
    check(wrapped.kept && wrapped.t_rel == 5 * 2048 - 1100, "window across the 11-bit wrap");

    // a single upset in a table word is corrected on read
    int address = TableRam::address(0, 0, 80);
    table.set_word(address, table.word(address) ^ 0x40);
    Correction again = correct_hit(raw_hit(1000, 80, 60, 2), 0, table, 0x8800, walk, 995, 12);
    check(again.t_rel == 9461 && table.corrected == 1, "table upset corrected");
}

void test_matching() {
    MatchConfig config;
    std::vector<RawWord> words;
    const int64_t ws = 2000;
    for (int64_t sample : {1995, 1997, 1998, 2000, 2015, 2016, 2020}) {
        words.push_back({sample, raw_hit(static_cast<int>(sample), 50, 40, 1)});
    }
    ChannelMatch match = match_channel(words, ws, config);
    check(match.hits.size() == 4, "widened window copies samples 1997 to 2015");
    check(!match.overflow && !match.injection, "no flags without markers");

    std::vector<RawWord> marked = {{1990, raw_hit(1990, 50, 40, 1)},
                                   {2030, (uint32_t(2030 & 0x7FF) << 18) | (uint32_t(kMarkerOverflow) << 10) | 5}};
    check(match_channel(marked, ws, config).overflow, "overflow span covering the window");

    std::vector<RawWord> injected = {{1986, (uint32_t(1986) << 18) | (uint32_t(kMarkerInjection) << 10)}};
    check(!match_channel(injected, ws, config).injection, "injection span ends before the window");
    injected[0].sample = 1987;
    injected[0].raw = (uint32_t(1987) << 18) | (uint32_t(kMarkerInjection) << 10);
    check(match_channel(injected, ws, config).injection, "injection span reaches the widened window");
}

uint32_t recompute_crc(const std::vector<uint64_t>& words) {
    std::vector<uint8_t> bytes;
    for (size_t i = 0; i < words.size(); ++i) {
        int last = i + 1 == words.size() ? 32 : 0;
        for (int shift = 56; shift >= last; shift -= 8) bytes.push_back(static_cast<uint8_t>(words[i] >> shift));
    }
    return crc32(bytes.data(), bytes.size());
}

void test_event() {
    auto channels = std::make_unique<std::array<ChannelState, kChannels>>();
    MatchConfig config;
    Trigger trigger;
    trigger.stamp = 1595;
    trigger.clock_epoch = 3;
    trigger.number = 70000;

    ChannelState& seven = (*channels)[7];
    seven.table.set_entry(0, 0, 80, 1100);
    seven.table.set_entry(0, 1, 60, 820);
    seven.table.set_walk(-500, 3000, -20000);
    seven.table.set_calibrated(0, true);
    seven.table.set_period_scale(0, 0x8800);
    seven.words.push_back({1000, raw_hit(1000, 80, 60, 2)});
    (*channels)[2].words.push_back({990, (uint32_t(990) << 18) | (uint32_t(kMarkerInjection) << 10)});

    std::vector<uint64_t> event = build_event(trigger, *channels, config, 4);
    check(event.size() == 4, "header, status, hit and trailer");
    if (event.size() == 4) {
        check(event[0] == 0xA402040300000000ull + 1595, "header word");
        check(event[1] == (uint64_t{5} << 60 | uint64_t{2} << 54 | uint64_t{1} << 52 | uint64_t{1} << 51),
              "status word of an uncalibrated channel");
        uint64_t hit = uint64_t{1} << 60 | uint64_t{7} << 54 | uint64_t{9461} << 32 | uint64_t{4393} << 16 | 80 << 8 | 60;
        check(event[2] == hit, "hit word");
        check(event[3] >> 32 == (0xE0000000u | (70000u & 0xFFFF) << 12), "trailer high half");
        check(uint32_t(event[3]) == recompute_crc(event), "trailer CRC");
    }

    // truncation at 255 words
    auto busy = std::make_unique<std::array<ChannelState, kChannels>>();
    for (int channel = 0; channel < kChannels; ++channel) {
        (*busy)[channel].table.set_uniform(0, 157);
        for (int n = 0; n < 9; ++n) (*busy)[channel].words.push_back({1000, raw_hit(1000, 20 + n, 10, 1)});
    }
    std::vector<uint64_t> full = build_event(trigger, *busy, config, 0);
    check(full.size() == 257, "event truncated to 255 hit words");
    check(((full[0] >> 48) & 0xFF) == 255 && ((full[0] >> 57) & 1) == 1, "count and truncation flag");

    Trigger retired = trigger;
    retired.retired = true;
    std::vector<uint64_t> empty = build_event(retired, *busy, config, 0);
    check(empty.size() == 2 && (empty[0] >> 56) == 0xA8 && uint32_t(empty[0]) == 0, "retired event");
}

void test_stream() {
    Stream stream;
    std::vector<uint64_t> first = {0xA000000000000001ull, 0xE000000012345678ull};
    std::vector<uint64_t> second = {0xA000000000000002ull, 0x1000000000000000ull, 0xE000100087654321ull};
    check(stream.write_event(first) && stream.write_event(second), "events written");
    check(stream.written() == 40, "write offset");

    std::vector<uint8_t> packet = data_packet(stream, 5, 8, 24);
    DataHeader header;
    check(parse_data_header(packet, header), "data packet parses");
    check(header.epoch == 5 && header.offset == 8 && header.length == 24 && header.first_header == 8
              && header.written == 40, "data packet header");
    check(packet[16] == 0xE0 && packet[23] == 0x78 && packet[24] == 0xA0, "payload in wire order");

    std::vector<uint8_t> tail = data_packet(stream, 5, 24, 16);
    check(parse_data_header(tail, header) && header.first_header == kNoHeader, "packet without a header");

    std::vector<uint8_t> probe = data_packet(stream, 5, 40, 0, kProbe);
    check(parse_data_header(probe, header) && header.type == kProbe && header.length == 0, "probe");

    stream.acknowledge(16);
    check(stream.acked() == 16 && stream.first_header(16, 24) == 0, "acknowledge frees the first event");

    // ring full: the event is dropped and counted
    Stream tight;
    std::vector<uint64_t> big((kRingBytes / 8) - 1, 0x1000000000000000ull);
    big.front() = 0xA000000000000000ull;
    check(tight.write_event(big), "event filling the ring");
    check(!tight.write_event(first) && tight.dropped() == 1, "event dropped when the ring is full");
    tight.acknowledge(static_cast<uint32_t>(big.size() * 8));
    check(tight.write_event(first) && tight.dropped() == 0, "room after the acknowledgement");

    // lost triggers beyond 255 wait for the next headers
    tight.lose_triggers(300);
    check(tight.dropped() == 300 && tight.header_dropped() == 255, "300 lost, 255 in the next header");
    check(tight.write_event(first) && tight.dropped() == 45 && tight.header_dropped() == 45,
          "the other 45 in the header after");
    check(tight.write_event(first) && tight.dropped() == 0, "nothing left after two headers");

    Ack ack{7, 1024, 4096};
    Ack parsed;
    check(parse_ack(ack_packet(ack), parsed) && parsed.epoch == 7 && parsed.offset == 1024
              && parsed.limit == 4096, "acknowledgement round trip");
}

}  // namespace

int main() {
    test_crc();
    test_secded(kRawBits, 200);
    test_secded(kTableBits, 500);
    test_lookup();
    test_matching();
    test_event();
    test_stream();

    if (failures) {
        std::printf("%d check(s) failed\n", failures);
        return 1;
    }
    std::printf("backend self-test passed\n");
    return 0;
}

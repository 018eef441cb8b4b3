// Link protocol cases: each file of tests/cases/link is played against a
// freshly configured net_top, with the testbench as DAQ, host and network
#include <algorithm>
#include <deque>
#include <dirent.h>
#include <fstream>
#include <optional>
#include <sstream>
#include <stdexcept>
#include <vector>

#include "net_bench.h"

namespace {

constexpr uint16_t kStreamPort = 50000;
constexpr uint16_t kRegisterPort = 50001;
constexpr uint32_t kScratch = 0x0004;
// one retransmission period of the testbench build, 9000 evt cycles
constexpr double kTimerUs = 100.0;

struct Step {
  int line = 0;
  std::string text;
  std::vector<std::string> words;
  std::map<std::string, std::string> fields;
  bool lost = false;
  std::string held;
};

uint32_t number(const std::string& text) { return uint32_t(std::stoul(text, nullptr, 0)); }

Step parse_step(const std::string& text, int line) {
  Step step;
  step.line = line;
  step.text = text;
  std::istringstream in(text);
  std::string word;
  while (in >> word) {
    auto equals = word.find('=');
    if (word == "lost") {
      step.lost = true;
    } else if (equals != std::string::npos) {
      std::string key = word.substr(0, equals);
      std::string value = word.substr(equals + 1);
      if (key == "held") step.held = value;
      else step.fields[key] = value;
    } else {
      step.words.push_back(word);
    }
  }
  return step;
}

// a link packet seen leaving the board
struct BoardPacket {
  std::string name;
  std::map<std::string, uint32_t> fields;
  std::vector<uint8_t> payload;
};

std::optional<BoardPacket> decode(const rgmii::TxFrame& frame, std::string& problem) {
  if (!frame.fcs_good || frame.error || !frame.preamble_good) {
    problem = "bad frame from the board";
    return std::nullopt;
  }
  auto parsed = daq::parse_frame(frame.data);
  if (parsed.kind != daq::Parsed::Kind::udp) {
    problem = "frame from the board is not UDP";
    return std::nullopt;
  }
  if (!parsed.ip_checksum_good || !parsed.udp_length_good) {
    problem = "bad IPv4 or UDP header from the board";
    return std::nullopt;
  }
  const auto& p = parsed.payload;
  BoardPacket packet;
  packet.payload = p;
  if (parsed.source.port == kStreamPort && p.size() >= 16) {
    uint8_t type = p[0];
    packet.fields["epoch"] = p[1];
    packet.fields["offset"] = daq::get32(&p[4]);
    if (type == 0x01 || type == 0x02) {
      packet.name = type == 0x01 ? "data" : "probe";
      packet.fields["length"] = daq::get16(&p[2]);
      packet.fields["first"] = daq::get16(&p[8]);
    } else if (type == 0x03) {
      packet.name = "resync_answer";
      packet.fields["flags"] = daq::get16(&p[2]);
      packet.fields["token"] = daq::get32(&p[8]);
    } else {
      packet.name = "unknown";
    }
  } else if (parsed.source.port == kRegisterPort && p.size() >= 8) {
    packet.name = p[0] == 0x11 ? "register_reply" : p[0] == 0x13 ? "session_reply" : "unknown";
    packet.fields["seq"] = daq::get16(&p[2]);
    packet.fields["first"] = daq::get16(&p[2]);
    packet.fields["session"] = daq::get32(&p[4]);
    if (p.size() >= 16) {
      packet.fields["status"] = p[9];
      packet.fields["data"] = daq::get32(&p[12]);
    }
  } else {
    problem = "packet from an unexpected port";
    return std::nullopt;
  }
  return packet;
}

class CaseRunner {
 public:
  explicit CaseRunner(const std::string& name) : name_(name) {
    bench_.daq_attached = false;
    bench_.generate_events = false;
    auto& dut = bench_.dut;
    dut.rx_rst_n = dut.tx_rst_n = dut.reg_rst_n = dut.evt_rst_n = 0;
    bench_.run_us(1);
    dut.rx_rst_n = dut.tx_rst_n = dut.reg_rst_n = dut.evt_rst_n = 1;
    // past the quiet time of the testbench build
    bench_.run_us(15);
    executed_at_start_ = bench_.slave.transactions;
    counts_at_start_ = counts();
  }

  bool run(const std::vector<Step>& steps) {
    for (size_t i = 0; i < steps.size() && ok_; i++) {
      current_ = &steps[i];
      try {
        play(steps[i], i);
      } catch (const std::exception& error) {
        fail(std::string("malformed step (") + error.what() + ")");
      }
      if (forbidden_until_ < i) forbidden_.clear();
    }
    return ok_;
  }

 private:
  void play(const Step& step, size_t i) {
    const auto& w = step.words;
    if (w.size() >= 1 && w[0] == "event") {
      bench_.ring.add_event_bytes(number(step.fields.at("bytes")));
    } else if (w.size() >= 3 && (w[0] == "daq" || w[0] == "host") && w[1] == "send") {
      auto frame = build(step);
      if (!step.held.empty()) held_[step.held] = frame;
      else if (!step.lost) bench_.phy.send_frame(frame);
    } else if (w.size() >= 2 && w[0] == "deliver") {
      if (!held_.count(w[1])) fail("nothing held under this name");
      else bench_.phy.send_frame(held_[w[1]]);
    } else if (w.size() >= 3 && w[0] == "board" && w[1] == "sends") {
      expect(step);
    } else if (w.size() >= 3 && w[0] == "board" && w[1] == "none") {
      forbidden_ = w[2];
      forbidden_until_ = i + 1;
      bench_.run_us(30);
      collect();
    } else if (w.size() >= 2 && w[0] == "board" && w[1] == "timer") {
      // the expiry shows as the next packet, which the following step checks
      if (!wait_for_packet(2.5 * kTimerUs)) fail("no packet after the timer");
    } else if (w.size() >= 2 && w[0] == "board" && w[1] == "executed") {
      bench_.run_us(5);
      unsigned count = bench_.slave.transactions - executed_at_start_;
      if (count != number(step.fields.at("count")))
        fail("register bus saw " + std::to_string(count) + " transactions");
    } else if (w.size() >= 2 && w[0] == "board" && w[1] == "counts") {
      check_counts(step);
    } else if (w.size() >= 2 && w[0] == "reset" && w[1] == "readout") {
      bench_.ring_reset = true;
      bench_.reset_domain(bench_.dut.evt_rst_n, bench_.evt, 20);
      bench_.ring = RingModel(5);
      bench_.ring_reset = false;
    } else {
      fail("unknown step");
    }
  }

  void fail(const std::string& why) {
    std::printf("FAIL %s line %d: %s\n     %s\n", name_.c_str(), current_ ? current_->line : 0,
                current_ ? current_->text.c_str() : "", why.c_str());
    ok_ = false;
  }

  std::vector<uint8_t> build(const Step& step) {
    const std::string& kind = step.words[2];
    const auto& f = step.fields;
    std::vector<uint8_t> payload;
    uint16_t port = kStreamPort;
    if (kind == "resync_request") {
      payload = {0x04, 0, 0, 0};
      daq::put32(payload, number(f.at("token")));
    } else if (kind == "ack") {
      payload = {0x05, uint8_t(number(f.at("epoch"))), 0, 0};
      daq::put32(payload, number(f.at("offset")));
      daq::put32(payload, number(f.at("limit")));
    } else if (kind == "session_open") {
      port = kRegisterPort;
      payload = {0x12, 0};
      daq::put16(payload, uint16_t(number(f.at("first"))));
      daq::put32(payload, number(f.at("session")));
    } else if (kind == "register_request") {
      port = kRegisterPort;
      bool write = std::find(step.words.begin(), step.words.end(), "write") != step.words.end();
      unsigned operations = f.count("operations") ? number(f.at("operations")) : 1;
      payload = {0x10, uint8_t(operations)};
      daq::put16(payload, uint16_t(number(f.at("seq"))));
      daq::put32(payload, number(f.at("session")));
      for (unsigned i = 0; i < operations; i++) {
        payload.push_back(write ? 2 : 1);
        payload.push_back(0);
        daq::put16(payload, f.at("address") == "scratch" ? kScratch : uint16_t(number(f.at("address"))));
        daq::put32(payload, write ? number(f.at("data")) : 0);
      }
    } else {
      fail("unknown packet " + kind);
    }
    daq::Endpoint to = bench_.board;
    to.port = f.count("port") ? uint16_t(number(f.at("port"))) : port;
    daq::Endpoint from = bench_.host;
    from.port = port == kStreamPort ? 40000 : 40001;
    return daq::build_udp(from, to, payload);
  }

  void collect() {
    while (!bench_.board_frames.empty()) {
      auto frame = std::move(bench_.board_frames.front());
      bench_.board_frames.pop_front();
      std::string problem;
      auto packet = decode(frame, problem);
      if (!packet) {
        fail(problem);
        continue;
      }
      if (!forbidden_.empty() && packet->name == forbidden_) fail("the board sent " + forbidden_);
      if (std::getenv("LINK_CASES_VERBOSE")) {
        std::printf("  %10.3f us  board %s", bench_.clocks.now_ps() / 1e6, packet->name.c_str());
        for (const auto& [key, value] : packet->fields) std::printf(" %s=%u", key.c_str(), value);
        std::printf("\n");
      }
      received_.push_back(*packet);
    }
  }

  bool wait_for_packet(double microseconds) {
    collect();
    if (!received_.empty()) return true;
    bool seen = bench_.run_until(microseconds, [&] { return !bench_.board_frames.empty(); });
    collect();
    return seen && !received_.empty();
  }

  void expect(const Step& step) {
    const std::string& kind = step.words[2];
    if (!wait_for_packet(3 * kTimerUs)) {
      fail("no packet from the board");
      return;
    }
    BoardPacket packet = received_.front();
    received_.pop_front();
    if (packet.name != kind) {
      fail("the board sent " + packet.name);
      return;
    }
    for (const auto& [key, value] : step.fields) {
      if (!packet.fields.count(key)) {
        fail("no field " + key);
      } else if (packet.fields[key] != number(value)) {
        fail(key + " is " + std::to_string(packet.fields[key]));
      }
    }
    // data must carry the ring's bytes from its offset on
    if (kind == "data") {
      uint32_t offset = packet.fields["offset"];
      for (size_t i = 16; i + 8 <= packet.payload.size(); i += 8) {
        uint32_t at = offset + uint32_t(i - 16);
        if (at / 8 >= bench_.ring.words().size() || daq::get64(&packet.payload[i]) != bench_.ring.word_at(at)) {
          fail("payload differs from the ring at offset " + std::to_string(at));
          break;
        }
      }
    }
  }

  // LINK_STATUS[2], [3] and [4] as net_top carries them into reg
  std::map<std::string, unsigned> counts() {
    return {{"ignored", bench_.dut.status_rx_ignored},
            {"errors", bench_.dut.status_link_errors},
            {"overflows", bench_.dut.status_rx_overflows}};
  }

  // Counts are taken after the crossing into reg has had time to follow
  void check_counts(const Step& step) {
    bench_.run_us(5);
    auto now = counts();
    for (const auto& [key, value] : step.fields) {
      if (!now.count(key)) {
        fail("no counter " + key);
        continue;
      }
      unsigned seen = (now[key] - counts_at_start_[key]) & 0xFFFF;
      if (seen != number(value)) fail(key + " counted " + std::to_string(seen));
    }
  }

  std::string name_;
  Bench bench_;
  bool ok_ = true;
  const Step* current_ = nullptr;
  std::map<std::string, std::vector<uint8_t>> held_;
  std::deque<BoardPacket> received_;
  std::string forbidden_;
  size_t forbidden_until_ = 0;
  unsigned executed_at_start_ = 0;
  std::map<std::string, unsigned> counts_at_start_;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::printf("usage: %s <case directory>\n", argv[0]);
    return 2;
  }
  std::string directory = argv[1];
  std::vector<std::string> names;
  if (DIR* dir = opendir(directory.c_str())) {
    while (dirent* entry = readdir(dir)) {
      std::string name = entry->d_name;
      if (name.size() > 4 && name.substr(name.size() - 4) == ".txt") names.push_back(name);
    }
    closedir(dir);
  }
  std::sort(names.begin(), names.end());
  if (names.empty()) {
    std::printf("FAIL no cases in %s\n", directory.c_str());
    return 1;
  }

  unsigned passed = 0;
  for (const auto& name : names) {
    std::ifstream in(directory + "/" + name);
    std::vector<Step> steps;
    std::string text;
    int line = 0;
    while (std::getline(in, text)) {
      line++;
      auto start = text.find_first_not_of(" \t\r");
      if (start == std::string::npos || text[start] == '#') continue;
      steps.push_back(parse_step(text.substr(start), line));
    }
    CaseRunner runner(name);
    bool ok = !steps.empty() && runner.run(steps);
    std::printf("%-40s %s\n", name.c_str(), ok ? "pass" : "FAIL");
    if (ok) passed++;
  }
  std::printf("tb_link_cases: %u of %zu cases passed, %s\n", passed, names.size(),
              passed == names.size() ? "PASSED" : "FAILED");
  return passed == names.size() ? 0 : 1;
}

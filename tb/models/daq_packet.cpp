// Frame building and parsing
#include "daq_packet.h"

namespace daq {

static void put_mac(std::vector<uint8_t>& out, const Mac& mac) { out.insert(out.end(), mac.begin(), mac.end()); }

std::vector<uint8_t> build_arp_request(const Endpoint& sender, uint32_t target_ip) {
  std::vector<uint8_t> frame;
  put_mac(frame, Mac{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF});
  put_mac(frame, sender.mac);
  put16(frame, 0x0806);
  put16(frame, 1);
  put16(frame, 0x0800);
  put16(frame, 0x0604);
  put16(frame, 1);
  put_mac(frame, sender.mac);
  put32(frame, sender.ip);
  put_mac(frame, Mac{});
  put32(frame, target_ip);
  frame.resize(60, 0);
  return frame;
}

uint16_t ip_checksum(const uint8_t* header, std::size_t length) {
  uint32_t sum = 0;
  for (std::size_t i = 0; i + 1 < length; i += 2) sum += get16(header + i);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

std::vector<uint8_t> build_udp(const Endpoint& from, const Endpoint& to, const std::vector<uint8_t>& payload) {
  std::vector<uint8_t> frame;
  put_mac(frame, to.mac);
  put_mac(frame, from.mac);
  put16(frame, 0x0800);
  std::size_t ip_start = frame.size();
  put16(frame, 0x4500);
  put16(frame, uint16_t(28 + payload.size()));
  put16(frame, 0x1234);
  put16(frame, 0x4000);
  put16(frame, 0x4011);
  put16(frame, 0);
  put32(frame, from.ip);
  put32(frame, to.ip);
  uint16_t sum = ip_checksum(frame.data() + ip_start, 20);
  frame[ip_start + 10] = uint8_t(sum >> 8);
  frame[ip_start + 11] = uint8_t(sum);
  put16(frame, from.port);
  put16(frame, to.port);
  put16(frame, uint16_t(8 + payload.size()));
  put16(frame, 0xBEEF);
  frame.insert(frame.end(), payload.begin(), payload.end());
  if (frame.size() < 60) frame.resize(60, 0);
  return frame;
}

Parsed parse_frame(const std::vector<uint8_t>& frame) {
  Parsed parsed;
  if (frame.size() < 14) return parsed;
  const uint8_t* p = frame.data();
  for (int i = 0; i < 6; i++) {
    parsed.destination.mac[i] = p[i];
    parsed.source.mac[i] = p[6 + i];
  }
  uint16_t type = get16(p + 12);
  if (type == 0x0806 && frame.size() >= 42) {
    uint16_t operation = get16(p + 20);
    parsed.kind = operation == 1 ? Parsed::Kind::arp_request : Parsed::Kind::arp_reply;
    for (int i = 0; i < 6; i++) {
      parsed.arp_sender_mac[i] = p[22 + i];
      parsed.arp_target_mac[i] = p[32 + i];
    }
    parsed.arp_sender_ip = get32(p + 28);
    parsed.arp_target_ip = get32(p + 38);
    return parsed;
  }
  if (type != 0x0800 || frame.size() < 42 || p[14] != 0x45 || p[23] != 17) return parsed;
  parsed.kind = Parsed::Kind::udp;
  parsed.ip_checksum_good = ip_checksum(p + 14, 20) == 0;
  parsed.source.ip = get32(p + 26);
  parsed.destination.ip = get32(p + 30);
  parsed.source.port = get16(p + 34);
  parsed.destination.port = get16(p + 36);
  uint16_t ip_total = get16(p + 16);
  uint16_t udp_length = get16(p + 38);
  parsed.udp_length_good = udp_length >= 8 && udp_length + 20u == ip_total && 34u + udp_length <= frame.size();
  if (parsed.udp_length_good) parsed.payload.assign(p + 42, p + 34 + udp_length);
  return parsed;
}

}  // namespace daq

// Ethernet, ARP, IPv4 and UDP frame building and parsing for the DAQ model
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace daq {

using Mac = std::array<uint8_t, 6>;

struct Endpoint {
  Mac mac{};
  uint32_t ip = 0;
  uint16_t port = 0;
};

std::vector<uint8_t> build_arp_request(const Endpoint& sender, uint32_t target_ip);
std::vector<uint8_t> build_udp(const Endpoint& from, const Endpoint& to, const std::vector<uint8_t>& payload);
uint16_t ip_checksum(const uint8_t* header, std::size_t length);

struct Parsed {
  enum class Kind { other, arp_request, arp_reply, udp } kind = Kind::other;
  Endpoint source;
  Endpoint destination;
  std::vector<uint8_t> payload;
  bool ip_checksum_good = false;
  bool udp_length_good = false;
  // ARP
  Mac arp_sender_mac{};
  uint32_t arp_sender_ip = 0;
  Mac arp_target_mac{};
  uint32_t arp_target_ip = 0;
};

Parsed parse_frame(const std::vector<uint8_t>& frame);

inline void put16(std::vector<uint8_t>& out, uint16_t value) {
  out.push_back(uint8_t(value >> 8));
  out.push_back(uint8_t(value));
}
inline void put32(std::vector<uint8_t>& out, uint32_t value) {
  put16(out, uint16_t(value >> 16));
  put16(out, uint16_t(value));
}
inline void put64(std::vector<uint8_t>& out, uint64_t value) {
  put32(out, uint32_t(value >> 32));
  put32(out, uint32_t(value));
}
inline uint16_t get16(const uint8_t* p) { return uint16_t(p[0] << 8 | p[1]); }
inline uint32_t get32(const uint8_t* p) { return uint32_t(get16(p)) << 16 | get16(p + 2); }
inline uint64_t get64(const uint8_t* p) { return uint64_t(get32(p)) << 32 | get32(p + 4); }

}  // namespace daq

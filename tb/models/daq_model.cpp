// DAQ model for the link protocol
#include "daq_model.h"

namespace daq {

static constexpr uint16_t kStreamPort = 50000;
static constexpr uint16_t kRegisterPort = 50001;

DaqModel::DaqModel(const Endpoint& self, const Endpoint& board, uint32_t token)
    : self_(self), board_(board), token_(token) {}

std::vector<uint8_t> DaqModel::pop_frame() {
  auto frame = std::move(outbox_.front());
  outbox_.pop_front();
  return frame;
}

void DaqModel::send_stream(const std::vector<uint8_t>& payload) {
  Endpoint to = board_;
  to.port = kStreamPort;
  outbox_.push_back(build_udp(self_, to, payload));
}

void DaqModel::start() {
  waiting_ = true;
  running_ = false;
  last_resync_ps_ = now_ps_;
  std::vector<uint8_t> request{0x04, 0, 0, 0};
  put32(request, token_);
  send_stream(request);
  resync_requests++;
}

void DaqModel::restart(uint32_t new_token) {
  token_ = new_token;
  running_ = false;
  waiting_ = false;
  paused_ = false;
  silent_ = false;
  next_header_.reset();
  words_.clear();
  held_.reset();
  start();
}

void DaqModel::pause(bool paused) {
  paused_ = paused;
  if (!paused && running_) {
    // a grant after a pause reaches at least one full packet beyond X
    uint32_t grant = expected_ + credit_window;
    if (int32_t(grant - limit_) > 0) limit_ = grant;
    send_acknowledge();
  }
}

void DaqModel::send_acknowledge() {
  if (silent_) return;
  if (drop_acknowledge_ > 0) {
    drop_acknowledge_--;
    return;
  }
  std::vector<uint8_t> ack{0x05, epoch_, 0, 0};
  put32(ack, expected_);
  put32(ack, limit_);
  send_stream(ack);
}

void DaqModel::adopt(uint8_t epoch, uint32_t start, bool restarted) {
  waiting_ = false;
  running_ = true;
  epoch_ = epoch;
  if (restarted || words_.empty() || start != base_ + 8 * words_.size()) {
    // a new stream, or a DAQ that forgot its state, starts collecting here
    words_.clear();
    base_ = start;
    next_header_.reset();
    restarted_ |= restarted;
  }
  expected_ = start;
  limit_ = start + credit_window;
  send_acknowledge();
}

void DaqModel::tick(uint64_t now_ps) {
  now_ps_ = now_ps;
  if (waiting_ && now_ps_ - last_resync_ps_ >= resync_interval_ps) {
    last_resync_ps_ = now_ps_;
    std::vector<uint8_t> request{0x04, 0, 0, 0};
    put32(request, token_);
    send_stream(request);
    resync_requests++;
  }
}

void DaqModel::handle_data(const std::vector<uint8_t>& payload) {
  uint8_t type = payload[0];
  uint8_t epoch = payload[1];
  int8_t age = int8_t(epoch - epoch_);
  if (!running_) return;
  if (age < 0) return;
  if (age > 0) {
    // the board moved on without us hearing it
    std::vector<uint8_t> request{0x04, 0, 0, 0};
    put32(request, token_);
    send_stream(request);
    resync_requests++;
    return;
  }
  uint16_t length = get16(&payload[2]);
  uint32_t offset = get32(&payload[4]);
  uint16_t first = get16(&payload[8]);
  if (type == 0x02) {
    probes++;
    send_acknowledge();
    return;
  }
  if (payload.size() != 16u + length || length % 8 != 0) {
    header_errors++;
    return;
  }
  if (offset != expected_) {
    data_out_of_order++;
    send_acknowledge();
    return;
  }

  // the first-header field must agree with the headers we followed
  unsigned words = length / 8;
  if (next_header_) {
    uint32_t distance = *next_header_ - offset;
    uint16_t want = distance < length ? uint16_t(distance) : 0xFFFF;
    if (want != first) header_errors++;
  } else if (first != 0xFFFF) {
    next_header_ = offset + first;
  }
  for (unsigned i = 0; i < words; i++) {
    uint64_t word = get64(&payload[16 + 8 * i]);
    uint32_t at = offset + 8 * i;
    if (next_header_ && at == *next_header_) {
      if ((word >> 60) != 0xA) header_errors++;
      next_header_ = at + 8 * (((word >> 48) & 0xFF) + 2);
    }
    words_.push_back(word);
  }
  expected_ = offset + length;
  data_accepted++;
  if (!paused_) {
    uint32_t grant = expected_ + credit_window;
    if (int32_t(grant - limit_) > 0) limit_ = grant;
  }
  send_acknowledge();
}

void DaqModel::receive(const std::vector<uint8_t>& frame) {
  Parsed parsed = parse_frame(frame);
  if (parsed.kind != Parsed::Kind::udp) return;
  if (!parsed.ip_checksum_good || !parsed.udp_length_good || parsed.destination.ip != self_.ip) {
    bad_frames++;
    return;
  }
  const auto& payload = parsed.payload;
  if (payload.empty()) return;

  if (parsed.source.port == kRegisterPort) {
    RegisterReply reply;
    reply.type = payload[0];
    reply.sequence = get16(&payload[2]);
    reply.session = get32(&payload[4]);
    for (size_t i = 8; i + 8 <= payload.size(); i += 8) {
      reply.operations.push_back({payload[i], payload[i + 1], get16(&payload[i + 2]), get32(&payload[i + 4])});
    }
    replies.push_back(reply);
    return;
  }
  if (parsed.source.port != kStreamPort || payload.size() < 16) return;

  uint8_t type = payload[0];
  if (type == 0x03) {
    answers++;
    uint8_t epoch = payload[1];
    uint16_t flags = get16(&payload[2]);
    uint32_t start = get32(&payload[4]);
    uint32_t token = get32(&payload[8]);
    if (waiting_) {
      if (token == token_) adopt(epoch, start, flags & 1);
    } else if (running_) {
      int8_t age = int8_t(epoch - epoch_);
      if (age > 0) adopt(epoch, start, flags & 1);
      else if (age == 0) send_acknowledge();
    }
    return;
  }
  if (type != 0x01 && type != 0x02) return;

  // faults asked for by the testbench
  if (type == 0x01 && drop_data_ > 0) {
    drop_data_--;
    return;
  }
  if (type == 0x01 && hold_data_) {
    hold_data_ = false;
    held_ = payload;
    return;
  }
  handle_data(payload);
  if (type == 0x01 && duplicate_data_ > 0) {
    duplicate_data_--;
    handle_data(payload);
  }
  if (held_ && type == 0x01) {
    auto late = std::move(*held_);
    held_.reset();
    handle_data(late);
  }
}

void DaqModel::send_session_open(uint16_t first_sequence, uint32_t session) {
  std::vector<uint8_t> request{0x12, 0};
  put16(request, first_sequence);
  put32(request, session);
  Endpoint to = board_;
  to.port = kRegisterPort;
  outbox_.push_back(build_udp(self_, to, request));
}

void DaqModel::send_register(uint16_t sequence, uint32_t session, const std::vector<Operation>& operations) {
  std::vector<uint8_t> request{0x10, uint8_t(operations.size())};
  put16(request, sequence);
  put32(request, session);
  for (const auto& operation : operations) {
    request.push_back(operation.command);
    request.push_back(0);
    put16(request, operation.address);
    put32(request, operation.command == 2 ? operation.data : 0);
  }
  Endpoint to = board_;
  to.port = kRegisterPort;
  outbox_.push_back(build_udp(self_, to, request));
}

}  // namespace daq

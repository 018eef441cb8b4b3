// Scripted line vectors for the front-end unit testbench, in place of the model's line
#include <cstdint>
#include <cstring>
#include <svdpi.h>

namespace {
constexpr int kChannels = 32;
uint32_t next_vector[kChannels][6];
}

extern "C" void tb_set_line(int channel, const svBitVecVal* bits) {
    std::memcpy(next_vector[channel], bits, sizeof(next_vector[channel]));
}

extern "C" void bergamot_line_sample(int channel, double t_ps, uint32_t words[6]) {
    (void)t_ps;
    std::memcpy(words, next_vector[channel], sizeof(next_vector[channel]));
}

// Front-end stage: every raw word of 32 RTL channels against the reference model
#include "Vfront_bench.h"

#include "tb_front.h"

#include <array>

namespace {

// A latency buffer of `depth` words on each channel that is read once every `read_every`
// tdc cycles, so that it fills at the physics rate and refuses words while full.
class FillingBuffers {
public:
    FillingBuffers(int depth, int read_every) : depth_(depth), read_every_(read_every) {}

    template <typename Dut> void start(Dut& dut) { dut.raw_ready = 0xFFFFFFFFu; }
    template <typename Dut> void advance(Dut&, VerilatedContext&, int64_t) {}

    template <typename Dut> void tdc_edge(Dut& dut, int64_t k, int64_t, bool)
    {
        uint32_t ready = 0;
        for (int channel = 0; channel < tb::kChannels; ++channel) {
            int& held = held_[static_cast<size_t>(channel)];
            if (k % read_every_ == 0 && held > 0) --held;
            if (held < depth_) ready |= 1u << channel;
            else ++full_cycles_;
        }
        dut.raw_ready = ready;
    }

    void raw_word(int channel, uint32_t, int64_t) { ++held_[static_cast<size_t>(channel)]; }
    template <typename Dut> void tdc_reset(Dut&, bool) {}

    void finish(tb::Checks& checks)
    {
        checks.check(full_cycles_ > 0, "latency buffers of %d words read every %d cycles full on %ld channel cycles",
                     depth_, read_every_, full_cycles_);
    }

    int64_t extra_time_ps() const { return 0; }
    bool done() const { return false; }

private:
    int depth_;
    int read_every_;
    std::array<int, tb::kChannels> held_{};
    long full_cycles_ = 0;
};

} // namespace

int run_front(const tb::CaseFile& file, const std::string& name)
{
    const int depth = static_cast<int>(file.number("buffer_words", 0));
    if (depth > 0) {
        FillingBuffers buffers(depth, static_cast<int>(file.number("buffer_read_every", 1)));
        return tb::run_tdc_bench<Vfront_bench>(file, name, buffers);
    }
    tb::NoEvtSide none;
    return tb::run_tdc_bench<Vfront_bench>(file, name, none);
}

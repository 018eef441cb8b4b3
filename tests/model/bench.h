// One channel's line, front end and engine, fed with pulser and physics
#pragma once

#include "bergamot/clocks.h"
#include "bergamot/engine.h"
#include "bergamot/frontend.h"
#include "bergamot/line.h"
#include "bergamot/pulse.h"
#include "bergamot/taps.h"

#include <cstdint>
#include <vector>

namespace model_tests {

struct BenchConfig {
    bergamot::front::Corner corner = bergamot::front::Corner::typical;
    uint64_t seed = 1;
    int channel = 0;
    double temperature_c = bergamot::front::kReferenceTemperatureC;
    double physics_rate_hz = 4.0e6;
    bergamot::front::EngineSettings engine;
    bergamot::front::ClockConfig clocks;
    bergamot::front::PhysicsConfig physics;
    bergamot::front::PulseShape shape;
};

class Bench {
public:
    explicit Bench(const BenchConfig& config);

    // histogram injections until the engine has judged its histogram or the limit
    void calibrate(int64_t limit);
    // period burst one burst interval after the last injection, histogram untouched
    void burst(int injections);

    bergamot::front::LineChannel& line() { return line_; }
    bergamot::front::ChannelEngine& engine() { return engine_; }
    int64_t injections() const { return injections_; }
    uint64_t accepted() const { return engine_.verdicts()[0]; }
    double simulated_s() const { return simulated_s_; }
    int64_t last_cycle() const { return last_cycle_; }

private:
    void inject(const bergamot::front::Injection& injection);

    BenchConfig config_;
    bergamot::front::TdcClock tdc_;
    bergamot::front::PhysicsSource physics_;
    bergamot::front::Pulser pulser_;
    bergamot::front::LineChannel line_;
    bergamot::front::ChannelEngine engine_;
    bergamot::front::FrontEndChannel front_;
    std::vector<bergamot::front::Word> words_;
    int64_t injections_ = 0;
    int64_t last_cycle_ = 0;
    double simulated_s_ = 0.0;
};

} // namespace model_tests

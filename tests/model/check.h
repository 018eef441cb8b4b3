// Named checks of the model test runner
#pragma once

#include <functional>
#include <string>
#include <vector>

namespace model_tests {

struct Options {
    bool planted = false;
    bool full = false;
    int m_log2 = 18;
};

struct Outcome {
    bool pass = false;
    std::string figure;
    std::string limit;
};

struct Check {
    int order;
    std::string name;
    double timeout_s;
    std::function<Outcome(const Options&)> run;
};

std::vector<Check>& registry();

struct Register {
    explicit Register(Check check) { registry().push_back(std::move(check)); }
};

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

// detail lines go to stdout, indented under the check's verdict
void note(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

} // namespace model_tests

// Writes the line coverage of a run to $COVERAGE_FILE
#include "verilated.h"
#include "verilated_cov.h"

#include <cstdio>
#include <cstdlib>
#include <string>

extern "C" void coverage_write()
{
    const char* file = std::getenv("COVERAGE_FILE");
    if (file == nullptr || *file == '\0') {
        std::fprintf(stderr, "coverage_write: COVERAGE_FILE is not set, no data written\n");
        return;
    }

    // A case with several seeds builds one model after another, each in its own
    // context, so every model after the first writes to a numbered file beside
    // the named one instead of overwriting it.
    static int writes = 0;
    std::string path = file;
    if (++writes > 1) {
        const auto dot = path.rfind(".dat");
        path.insert(dot == std::string::npos ? path.size() : dot, "-" + std::to_string(writes));
    }
    Verilated::threadContextp()->coveragep()->write(path);
}

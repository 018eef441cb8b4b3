// Writes the line coverage of a run to $COVERAGE_FILE
#include "verilated.h"
#include "verilated_cov.h"

#include <cstdio>
#include <cstdlib>

extern "C" void coverage_write()
{
    const char* file = std::getenv("COVERAGE_FILE");
    if (file == nullptr || *file == '\0') {
        std::fprintf(stderr, "coverage_write: COVERAGE_FILE is not set, no data written\n");
        return;
    }
    Verilated::threadContextp()->coveragep()->write(file);
}

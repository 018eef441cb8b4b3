// Top-level testbench entry: runs one case file and prints PASS or FAIL
#include "verilated.h"

#include "tb_case.h"

#include <cstdio>
#include <string>

int run_front(const tb::CaseFile& file, const std::string& name);
#ifdef TB_SYSTEM
int run_system(const tb::CaseFile& file, const std::string& name);
#endif
#ifdef TB_LINK
int run_link(const tb::CaseFile& file, const std::string& name);
#endif

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    tb::argument_count = argc;
    tb::arguments = argv;
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s CASE_FILE\n", argv[0]);
        return 2;
    }
    const std::string path = argv[1];
    std::string name = path.substr(path.find_last_of('/') + 1);
    name = name.substr(0, name.find('.'));

    tb::CaseFile file;
    std::string error;
    if (!file.load(path, error)) {
        std::printf("FAIL %s: %s\n", name.c_str(), error.c_str());
        return 1;
    }

    const std::string stage = file.text("stage", "");
    file.text("plant", "");
#if defined(TB_LINK)
    if (stage == "link" || stage == "link_ring") return run_link(file, name);
#elif defined(TB_SYSTEM)
    if (stage == "system") return run_system(file, name);
#else
    if (stage == "front") return run_front(file, name);
#endif
    std::printf("FAIL %s: stage '%s' is not built into this binary\n", name.c_str(), stage.c_str());
    return 1;
}

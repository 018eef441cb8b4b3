// Front-end stage: every raw word of 32 RTL channels against the reference model
#include "Vfront_bench.h"

#include "tb_front.h"

int run_front(const tb::CaseFile& file, const std::string& name)
{
    tb::NoEvtSide none;
    return tb::run_tdc_bench<Vfront_bench>(file, name, none);
}

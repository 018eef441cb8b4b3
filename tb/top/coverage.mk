# Line coverage of the system cases, the short top cases and top_bench over flow/rtl.f, make coverage

COVERAGE_MK    := $(abspath $(lastword $(MAKEFILE_LIST)))
COVERAGE_TB    := $(patsubst %/,%,$(dir $(COVERAGE_MK)))
COVERAGE_ROOT  := $(abspath $(COVERAGE_TB)/../..)
COVERAGE_BUILD ?= $(COVERAGE_ROOT)/build/coverage
COVERAGE_LIMIT ?= 90
# wall-clock limit of one case or of the top bench, seconds
COVERAGE_TIMEOUT ?= 900
# cases run side by side
COVERAGE_PARALLEL ?= 2

COVERAGE_EXTRA := $(COVERAGE_TB)/coverage_final.sv $(COVERAGE_TB)/coverage_final.cpp
COVERAGE_STAGES := front system link link_ring case
COVERAGE_BINARIES := $(foreach stage,$(COVERAGE_STAGES),$(COVERAGE_BUILD)/$(stage)/bergamot_tb) \
  $(COVERAGE_BUILD)/top/top_bench

.PHONY: coverage coverage-build

coverage:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(COVERAGE_PARALLEL) SYSTEM_JOBS=1 TOP_JOBS=1 CASE_JOBS=1 coverage-build
	rm -rf $(COVERAGE_BUILD)/data $(COVERAGE_BUILD)/logs
	mkdir -p $(COVERAGE_BUILD)/data $(COVERAGE_BUILD)/logs
	printf '%s\n' $(SYSTEM_CASES) $(CASE_SHORT) | xargs -P $(COVERAGE_PARALLEL) -I{} $(COVERAGE_TB)/coverage_case.sh \
	  $(COVERAGE_BUILD) $(COVERAGE_TIMEOUT) {}
	$(COVERAGE_TB)/coverage_case.sh $(COVERAGE_BUILD) $(COVERAGE_TIMEOUT) top_bench
	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat \
	  --write-info $(COVERAGE_BUILD)/merged.info $(COVERAGE_BUILD)/data/*.dat
	python3 $(COVERAGE_ROOT)/scripts/line_coverage.py $(COVERAGE_BUILD)/merged.info \
	  --root $(COVERAGE_ROOT) --files $(COVERAGE_ROOT)/flow/rtl.f --limit $(COVERAGE_LIMIT) \
	  --read $(COVERAGE_BUILD)/front/Vfront_bench__verFiles.dat $(COVERAGE_BUILD)/system/Vsystem_bench__verFiles.dat \
	    $(COVERAGE_BUILD)/link/Vlink_bench__verFiles.dat $(COVERAGE_BUILD)/link_ring/Vlink_bench__verFiles.dat \
	    $(COVERAGE_BUILD)/case/Vcase_bench__verFiles.dat $(COVERAGE_BUILD)/top/Vtop_bench__verFiles.dat \
	  --expect $(COVERAGE_BUILD)/data $(notdir $(basename $(SYSTEM_CASES) $(CASE_SHORT))) top_bench

coverage-build: $(COVERAGE_BINARIES)

# The benches of system.mk, case_bench.mk and top.mk, built again with line coverage
$(COVERAGE_BUILD)/front/bergamot_tb: $(FRONT_RTL) $(TB_SOURCES) $(TB_HEADERS) $(MODEL_LIBRARY) $(COVERAGE_EXTRA)
	@mkdir -p $(dir $@)
	$(SYSTEM_VERILATOR) --coverage-line --top-module front_bench -Mdir $(dir $@) -o bergamot_tb \
	  $(FRONT_RTL) $(TB_SOURCES) $(COVERAGE_EXTRA) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)

$(COVERAGE_BUILD)/system/bergamot_tb: $(EVT_RTL) $(SYSTEM_SOURCES) $(TB_HEADERS) $(MODEL_LIBRARY) $(BACKEND_LIBRARY) $(COVERAGE_EXTRA)
	@mkdir -p $(dir $@)
	$(SYSTEM_VERILATOR) --coverage-line -CFLAGS "-DTB_SYSTEM" -LDFLAGS "$(BACKEND_LIBRARY)" \
	  --top-module system_bench -Mdir $(dir $@) -o bergamot_tb \
	  $(EVT_RTL) $(SYSTEM_SOURCES) $(COVERAGE_EXTRA) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)

$(COVERAGE_BUILD)/link/bergamot_tb: $(LINK_RTL) $(LINK_SOURCES) $(TB_HEADERS) $(MODEL_LIBRARY) $(BACKEND_LIBRARY) $(COVERAGE_EXTRA)
	@mkdir -p $(dir $@)
	$(subst --timescale 1ps/1ps,--timescale 1ns/1ps --timing,$(SYSTEM_VERILATOR)) --coverage-line \
	  -CFLAGS "-DTB_LINK -I$(DESIGN_ROOT)/tb/models" -LDFLAGS "$(BACKEND_LIBRARY)" \
	  --top-module link_bench -GTIMER_CYCLES=4000 -GQUIET_CYCLES=2000 -Mdir $(dir $@) -o bergamot_tb \
	  $(LINK_RTL) $(LINK_SOURCES) $(COVERAGE_EXTRA) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)

$(COVERAGE_BUILD)/link_ring/bergamot_tb: $(LINK_RTL) $(LINK_SOURCES) $(TB_HEADERS) $(MODEL_LIBRARY) $(BACKEND_LIBRARY) $(COVERAGE_EXTRA)
	@mkdir -p $(dir $@)
	$(subst --timescale 1ps/1ps,--timescale 1ns/1ps --timing,$(SYSTEM_VERILATOR)) --coverage-line \
	  -CFLAGS "-DTB_LINK -I$(DESIGN_ROOT)/tb/models" -LDFLAGS "$(BACKEND_LIBRARY)" \
	  --top-module link_bench -GTIMER_CYCLES=4000 -GQUIET_CYCLES=2000 -GRING_BITS=12 -Mdir $(dir $@) -o bergamot_tb \
	  $(LINK_RTL) $(LINK_SOURCES) $(COVERAGE_EXTRA) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)

$(COVERAGE_BUILD)/case/bergamot_tb: $(CASE_RTL) $(CASE_SOURCES) $(CASE_HEADERS) $(CASE_FRONT_LIBRARY) $(CASE_BACKEND_LIBRARY) $(COVERAGE_EXTRA)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build --timing -j $(CASE_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --assert --x-assign unique --x-initial unique --timescale 1ns/1ps -DBERGAMOT_SIM_LINE --coverage-line \
	  -CFLAGS "-std=c++17 -O1 -I$(CASE_DESIGN)/model/include -I$(CASE_TB) -I$(CASE_DESIGN)/tb/models" \
	  -LDFLAGS "$(CASE_BACKEND_LIBRARY) $(CASE_FRONT_LIBRARY)" \
	  --top-module case_bench -Mdir $(dir $@) -o bergamot_tb \
	  $(CASE_RTL) $(CASE_SOURCES) $(COVERAGE_EXTRA) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)

$(COVERAGE_BUILD)/top/top_bench: $(TOP_RTL) $(TOP_SOURCES) $(TOP_HEADERS) $(TOP_FRONT_LIBRARY) $(TOP_BACKEND_LIBRARY) $(COVERAGE_EXTRA)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build --timing -j $(TOP_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --assert --x-assign unique --x-initial unique --timescale 1ns/1ps -DBERGAMOT_SIM_LINE --coverage-line \
	  -CFLAGS "-std=c++17 -O1 -I$(TOP_DESIGN)/model/include -I$(TOP_TB) -I$(TOP_DESIGN)/tb/models" \
	  -LDFLAGS "$(TOP_BACKEND_LIBRARY) $(TOP_FRONT_LIBRARY)" \
	  --top-module top_bench -Mdir $(dir $@) -o top_bench \
	  $(TOP_RTL) $(TOP_SOURCES) $(COVERAGE_EXTRA) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)

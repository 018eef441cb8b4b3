# Testbench of bergamot_top itself, on its pins with the PLL, DDR and SDRAM models

TOP_MK    := $(abspath $(lastword $(MAKEFILE_LIST)))
TOP_TB    := $(patsubst %/,%,$(dir $(TOP_MK)))
TOP_ROOT  := $(abspath $(TOP_TB)/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/top_bench
# the design and the model may come from another tree, such as a copy with a planted fault
TOP_DESIGN ?= $(TOP_ROOT)
TOP_JOBS  ?= 2
# wall-clock limit of the run, seconds
TOP_TIMEOUT ?= 300

TOP_RTL := $(addprefix $(TOP_DESIGN)/,$(shell cat $(TOP_DESIGN)/flow/rtl.f) \
  tb/models/pll_sim.sv tb/models/ecp5_ddr_sim.sv tb/models/sdram_model.sv) \
  $(TOP_TB)/top_bench.sv $(TOP_TB)/top_bench.vlt
TOP_SOURCES := $(TOP_TB)/top_bench.cpp \
  $(addprefix $(TOP_DESIGN)/tb/models/,daq_model.cpp daq_packet.cpp rgmii_phy.cpp)
TOP_HEADERS := $(wildcard $(TOP_TB)/*.h) $(wildcard $(TOP_DESIGN)/tb/models/*.h) \
  $(wildcard $(TOP_DESIGN)/model/include/bergamot/*.h)

TOP_FRONT_LIBRARY   := $(TOP_BUILD)/model/libbergamot_front.a
TOP_BACKEND_LIBRARY := $(TOP_BUILD)/model/libbergamot_backend.a
TOP_BINARY          := $(TOP_BUILD)/obj/top_bench

.PHONY: top-bench top-bench-build FORCE_TOP_MODEL

top-bench: $(TOP_BINARY)
	@echo "top-bench: running, log in $(TOP_BUILD)/run.log"
	@status=0; cd $(TOP_BUILD) && timeout $(TOP_TIMEOUT) $(TOP_BINARY) \
	  > $(TOP_BUILD)/run.log 2>&1 || status=$$?; \
	  grep -v "^sdram_model" $(TOP_BUILD)/run.log | tail -60; \
	  if [ $$status -eq 124 ]; then echo "top-bench: time-out after $(TOP_TIMEOUT) s"; fi; \
	  test $$status -eq 0 && grep -q "^PASS top_bench " $(TOP_BUILD)/run.log

top-bench-build: $(TOP_BINARY)

$(TOP_FRONT_LIBRARY): FORCE_TOP_MODEL
	$(MAKE) --no-print-directory -C $(TOP_DESIGN) -f model/front.mk FRONT_BUILD=$(TOP_BUILD)/model $@

$(TOP_BACKEND_LIBRARY): FORCE_TOP_MODEL
	$(MAKE) --no-print-directory -C $(TOP_DESIGN) -f model/backend.mk BACKEND_BUILD=$(TOP_BUILD)/model $@

FORCE_TOP_MODEL:

# The line model stands in for the carry chains (BERGAMOT_SIM_LINE), and the PLL and
# SDRAM models need timing.
$(TOP_BINARY): $(TOP_RTL) $(TOP_SOURCES) $(TOP_HEADERS) $(TOP_FRONT_LIBRARY) $(TOP_BACKEND_LIBRARY)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build --timing -j $(TOP_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --assert --x-assign unique --x-initial unique --timescale 1ns/1ps -DBERGAMOT_SIM_LINE \
	  -CFLAGS "-std=c++17 -O1 -I$(TOP_DESIGN)/model/include -I$(TOP_TB) -I$(TOP_DESIGN)/tb/models" \
	  -LDFLAGS "$(TOP_BACKEND_LIBRARY) $(TOP_FRONT_LIBRARY)" \
	  --top-module top_bench -Mdir $(dir $@) -o top_bench \
	  $(TOP_RTL) $(TOP_SOURCES) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)

# Cases on bergamot_top: make top-cases (short, in CI) and make top-cases-long

CASE_MK     := $(abspath $(lastword $(MAKEFILE_LIST)))
CASE_TB     := $(patsubst %/,%,$(dir $(CASE_MK)))
CASE_ROOT   := $(abspath $(CASE_TB)/../..)
CASE_BUILD  ?= $(CASE_ROOT)/build/case_bench
# the design and the model may come from another tree, such as a copy with a planted fault
CASE_DESIGN ?= $(CASE_ROOT)
CASE_JOBS   ?= 2

CASE_RTL := $(addprefix $(CASE_DESIGN)/,$(shell cat $(CASE_DESIGN)/flow/rtl.f) \
  tb/models/pll_sim.sv tb/models/ecp5_ddr_sim.sv tb/models/sdram_model.sv) \
  $(CASE_TB)/case_bench.sv $(CASE_TB)/top_bench.vlt
CASE_SOURCES := $(CASE_TB)/case_bench.cpp \
  $(addprefix $(CASE_DESIGN)/tb/models/,daq_model.cpp daq_packet.cpp rgmii_phy.cpp)
CASE_HEADERS := $(wildcard $(CASE_TB)/*.h) $(wildcard $(CASE_DESIGN)/tb/models/*.h) \
  $(wildcard $(CASE_DESIGN)/model/include/bergamot/*.h)

CASE_FRONT_LIBRARY   := $(CASE_BUILD)/model/libbergamot_front.a
CASE_BACKEND_LIBRARY := $(CASE_BUILD)/model/libbergamot_backend.a
CASE_BINARY          := $(CASE_BUILD)/case/bergamot_tb

CASE_SHORT := $(sort $(filter-out %_long.case,$(wildcard $(CASE_TB)/cases/top/*.case)))
CASE_LONG  := $(sort $(wildcard $(CASE_TB)/cases/top/*_long.case))

.PHONY: top-cases top-cases-long top-cases-build FORCE_CASE_MODEL

top-cases: $(CASE_BINARY)
	$(CASE_TB)/run_cases.sh $(CASE_BUILD) $(CASE_SHORT)

top-cases-long: $(CASE_BINARY)
	CASE_TIMEOUT=$${CASE_TIMEOUT:-7200} $(CASE_TB)/run_cases.sh $(CASE_BUILD) $(CASE_LONG)

top-cases-build: $(CASE_BINARY)

$(CASE_FRONT_LIBRARY): FORCE_CASE_MODEL
	$(MAKE) --no-print-directory -C $(CASE_DESIGN) -f model/front.mk FRONT_BUILD=$(CASE_BUILD)/model $@

$(CASE_BACKEND_LIBRARY): FORCE_CASE_MODEL
	$(MAKE) --no-print-directory -C $(CASE_DESIGN) -f model/backend.mk BACKEND_BUILD=$(CASE_BUILD)/model $@

FORCE_CASE_MODEL:

$(CASE_BINARY): $(CASE_RTL) $(CASE_SOURCES) $(CASE_HEADERS) $(CASE_FRONT_LIBRARY) $(CASE_BACKEND_LIBRARY)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build --timing -j $(CASE_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --assert --x-assign unique --x-initial unique --timescale 1ns/1ps -DBERGAMOT_SIM_LINE \
	  -CFLAGS "-std=c++17 -O1 -I$(CASE_DESIGN)/model/include -I$(CASE_TB) -I$(CASE_DESIGN)/tb/models" \
	  -LDFLAGS "$(CASE_BACKEND_LIBRARY) $(CASE_FRONT_LIBRARY)" \
	  --top-module case_bench -Mdir $(dir $@) -o bergamot_tb \
	  $(CASE_RTL) $(CASE_SOURCES) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)

# Matcher unit testbench against the back-end model: make -f tb/evt/matcher.mk
# MATCHER names another matcher source to measure it on the same bench.
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/evt_matcher/tb
MATCHER ?= $(ROOT)/rtl/evt/matcher.sv
SEEDS   ?= 1 2 3
TRIGGERS ?= 1000

SOURCES := $(ROOT)/rtl/common/bergamot_pkg.sv $(ROOT)/rtl/common/secded.sv \
           $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/reset_sync.sv \
           $(ROOT)/rtl/evt/latency_buffer.sv $(MATCHER) $(ROOT)/tb/evt/matcher_tb.sv

MODEL_LIBRARY := $(BUILD)/model/libbergamot_backend.a

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-UNUSEDPARAM --assert -O2 -j 2 \
                   -CFLAGS "-std=c++17 -I$(ROOT)/model/include" -LDFLAGS "$(MODEL_LIBRARY)"

.PHONY: run clean
.DEFAULT_GOAL := run

$(MODEL_LIBRARY): $(ROOT)/model/backend.cpp $(ROOT)/model/backend_stream.cpp $(ROOT)/model/include/bergamot/backend.h
	$(MAKE) -C $(ROOT) -f model/backend.mk BACKEND_BUILD=$(BUILD)/model $(MODEL_LIBRARY)

# A seed passes only with a PASS line, no ERROR or FAIL line and a zero exit status
run: $(MODEL_LIBRARY)
	@$(foreach file,$(SOURCES),test -f $(file) || { echo "FAIL matcher_tb: $(file) is missing"; exit 1; };)
	@mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) --top-module matcher_tb -Mdir $(BUILD)/obj -o matcher_tb \
	  $(SOURCES) > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; echo "FAIL matcher_tb: build"; exit 1; }
	@status=0; for seed in $(SEEDS); do \
	  log=$(BUILD)/run_$$seed.log; \
	  $(BUILD)/obj/matcher_tb +verilator+seed+$$seed +triggers=$(TRIGGERS) > $$log 2>&1; \
	  code=$$?; \
	  echo "seed $$seed:"; grep -E "^(PASS|FAIL|ERROR|matcher_tb)" $$log | head -40; \
	  if [ $$code -ne 0 ] || grep -q -E "^(FAIL|ERROR)" $$log || ! grep -q "^PASS matcher_tb" $$log; then \
	    status=1; fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)

# Matcher unit testbench against the back-end model: make -f tb/evt/matcher.mk
# MATCHER names another matcher source to measure it on the same bench.
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/evt_matcher/tb
MATCHER ?= $(ROOT)/rtl/evt/matcher.sv
SEEDS   ?= 1 2 3
TRIGGERS ?= 1000

SOURCES := $(ROOT)/rtl/common/bergamot_pkg.sv $(ROOT)/rtl/common/secded.sv \
           $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/block_ram.sv \
           $(ROOT)/rtl/evt/latency_buffer.sv $(MATCHER) $(ROOT)/tb/evt/matcher_tb.sv

# The lockstep run adds the reference matcher and compares every output every cycle
REFERENCE := $(ROOT)/tb/evt/matcher_reference.sv

MODEL_LIBRARY := $(BUILD)/model/libbergamot_backend.a

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-UNUSEDPARAM --assert -O2 -j 2 \
                   -CFLAGS "-std=c++17 -I$(ROOT)/model/include" -LDFLAGS "$(MODEL_LIBRARY)"

.PHONY: all run lockstep clean
.DEFAULT_GOAL := all

all: run lockstep

$(MODEL_LIBRARY): $(ROOT)/model/backend.cpp $(ROOT)/model/backend_stream.cpp $(ROOT)/model/include/bergamot/backend.h
	$(MAKE) -C $(ROOT) -f model/backend.mk BACKEND_BUILD=$(BUILD)/model $(MODEL_LIBRARY)

# bench directory, sources, extra Verilator flags. A seed passes only with a
# PASS line, no ERROR or FAIL line and a zero exit status.
define bench
	@$(foreach file,$(2),test -f $(file) || { echo "FAIL matcher_tb: $(file) is missing"; exit 1; };)
	@mkdir -p $(1)/obj
	verilator $(VERILATOR_FLAGS) $(3) --top-module matcher_tb -Mdir $(1)/obj -o matcher_tb \
	  $(2) > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; echo "FAIL matcher_tb: build"; exit 1; }
	@status=0; for seed in $(SEEDS); do \
	  log=$(1)/run_$$seed.log; \
	  $(1)/obj/matcher_tb +verilator+seed+$$seed +triggers=$(TRIGGERS) > $$log 2>&1; \
	  code=$$?; \
	  echo "seed $$seed:"; grep -E "^(PASS|FAIL|ERROR|matcher_tb)" $$log | head -40; \
	  if [ $$code -ne 0 ] || grep -q -E "^(FAIL|ERROR)" $$log || ! grep -q "^PASS matcher_tb" $$log; then \
	    status=1; fi; \
	done; exit $$status
endef

run: $(MODEL_LIBRARY)
	$(call bench,$(BUILD),$(SOURCES),)

lockstep: $(MODEL_LIBRARY)
	$(call bench,$(BUILD)/lockstep,$(SOURCES) $(REFERENCE),+define+LOCKSTEP)

clean:
	rm -rf $(BUILD)

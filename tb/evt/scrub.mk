# Table scrubber of the shared lookup: make -f tb/evt/scrub.mk
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD  ?= $(ROOT)/build/evt_scrub_tb
LOOKUP ?= $(ROOT)/rtl/evt/shared_lookup.sv
SEEDS  ?= 1 2 3
SOURCES := $(ROOT)/rtl/common/bergamot_pkg.sv $(ROOT)/rtl/common/secded.sv $(LOOKUP) \
           $(ROOT)/tb/evt/lookup_reference.sv $(ROOT)/tb/evt/scrub_tb.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-UNUSEDPARAM --assert \
                   --x-assign unique --x-initial unique -O2 -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

.PHONY: run clean

# A seed passes only with a PASS line, no FAIL line and a zero exit status
run:
	@test -f $(LOOKUP) || { echo "FAIL scrub_tb: $(LOOKUP) is missing"; exit 1; }
	@mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) --top-module scrub_tb -Mdir $(BUILD)/obj -o scrub_tb $(SOURCES) \
	  > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; echo "FAIL scrub_tb: build"; exit 1; }
	@status=0; for seed in $(SEEDS); do \
	  log=$(BUILD)/run_$$seed.log; \
	  $(BUILD)/obj/scrub_tb +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  code=$$?; \
	  echo "seed $$seed:"; grep -E "^(PASS|FAIL|scrub_tb)" $$log | head -40; \
	  if [ $$code -ne 0 ] || grep -q "^FAIL" $$log || ! grep -q "^PASS scrub_tb" $$log; then status=1; fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)

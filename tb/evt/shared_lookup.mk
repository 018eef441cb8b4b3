# Unit testbench of the shared lookup: make -f tb/evt/shared_lookup.mk
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD  ?= $(ROOT)/build/evt_shared_tb
LOOKUP ?= $(ROOT)/rtl/evt/shared_lookup.sv
BUFFER ?= $(ROOT)/rtl/evt/output_buffer.sv
# Seeds run with random initial values, and one more run with every
# undeclared initial value at all ones
SEEDS  ?= 1 2 3 4 5 6 7 8
SOURCES := $(ROOT)/rtl/common/bergamot_pkg.sv $(ROOT)/rtl/common/secded.sv \
           $(ROOT)/rtl/common/block_ram.sv $(LOOKUP) $(BUFFER) $(ROOT)/tb/evt/shared_lookup_tb.sv

# Path of one table word inside the design, for planted upsets, when it
# differs from the testbench's default
TABLE_WORD ?=
DEFINES := $(if $(TABLE_WORD),$(BUILD)/planted_words.svh)

# The testbench's coroutines take minutes to compile with optimization and
# the run takes seconds without it, so the C++ is built at -O0
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-UNUSEDPARAM --assert \
                   --x-assign unique --x-initial unique -O2 -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

.PHONY: run clean

# A seed passes only with a PASS line, no FAIL line and a zero exit status
run:
	@$(foreach file,$(LOOKUP) $(BUFFER),test -f $(file) || { echo "FAIL shared_lookup_tb: $(file) is missing"; exit 1; };)
	@mkdir -p $(BUILD)/obj
	@$(if $(TABLE_WORD),echo '`define TABLE_WORD(channel, address) $(TABLE_WORD)' > $(BUILD)/planted_words.svh)
	verilator $(VERILATOR_FLAGS) --top-module shared_lookup_tb -Mdir $(BUILD)/obj \
	  -o shared_lookup_tb $(DEFINES) $(SOURCES) > $(BUILD)/build.log 2>&1 || \
	  { tail -30 $(BUILD)/build.log; echo "FAIL shared_lookup_tb: build"; exit 1; }
	@status=0; for run in $(addsuffix :2,$(SEEDS)) 1:1; do \
	  seed=$${run%:*}; values=$${run#*:}; log=$(BUILD)/run_$$seed\_$$values.log; \
	  $(BUILD)/obj/shared_lookup_tb +verilator+seed+$$seed +verilator+rand+reset+$$values > $$log 2>&1; \
	  code=$$?; \
	  echo "seed $$seed, initial values $$values:"; grep -E "^(PASS|FAIL|stall|reset|shared_lookup_tb)" $$log | head -40; \
	  if [ $$code -ne 0 ] || grep -q "^FAIL" $$log || ! grep -q "^PASS shared_lookup_tb" $$log; then \
	    status=1; fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)

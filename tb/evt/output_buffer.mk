# Unit testbench of a group's output buffer: make -f tb/evt/output_buffer.mk
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD  ?= $(ROOT)/build/evt_output_buffer
# DESIGN names another tree, for example a copy with a planted fault
DESIGN ?= $(ROOT)
SEEDS  ?= 1 2 3 4

SOURCES := $(addprefix $(DESIGN)/rtl/common/,bergamot_pkg.sv secded.sv block_ram.sv) \
           $(DESIGN)/rtl/evt/output_buffer.sv $(ROOT)/tb/evt/output_buffer_tb.sv

# Path of a stored word inside the design, for planted upsets, when it differs
# from the testbench's default
OUTPUT_WORD ?=
DEFINES := $(if $(OUTPUT_WORD),$(BUILD)/output_word.svh)

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-UNUSEDPARAM --assert \
                   --x-assign unique --x-initial unique -O2 -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"

.PHONY: run clean

# Four channels on every seed, then the three-channel group of a remainder.
# A run passes only with a PASS line, no FAIL or ERROR line and a zero exit status.
run:
	@$(foreach file,$(SOURCES),test -f $(file) || { echo "FAIL output_buffer_tb: $(file) is missing"; exit 1; };)
	@mkdir -p $(BUILD)/four $(BUILD)/three
	@$(if $(OUTPUT_WORD),echo '`define OUTPUT_WORD(address) $(OUTPUT_WORD)' > $(BUILD)/output_word.svh)
	verilator $(VERILATOR_FLAGS) $(DEFINES) --top-module output_buffer_tb -Mdir $(BUILD)/four -o output_buffer_tb \
	  $(SOURCES) > $(BUILD)/build_four.log 2>&1 || \
	  { tail -30 $(BUILD)/build_four.log; echo "FAIL output_buffer_tb: build"; exit 1; }
	verilator $(VERILATOR_FLAGS) $(DEFINES) -GCHANNELS=3 -GFIRST_CHANNEL=32 --top-module output_buffer_tb \
	  -Mdir $(BUILD)/three -o output_buffer_tb $(SOURCES) > $(BUILD)/build_three.log 2>&1 || \
	  { tail -30 $(BUILD)/build_three.log; echo "FAIL output_buffer_tb: build"; exit 1; }
	@status=0; for run in $(addprefix four:,$(SEEDS)) three:1; do \
	  size=$${run%:*}; seed=$${run#*:}; log=$(BUILD)/run_$$size\_$$seed.log; \
	  $(BUILD)/$$size/output_buffer_tb +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  code=$$?; \
	  echo "$$size channels, seed $$seed:"; grep -E "^(PASS|FAIL|ERROR|output_buffer_tb)" $$log | head -20; \
	  if [ $$code -ne 0 ] || grep -q -E "^(FAIL|ERROR)" $$log || ! grep -q "^PASS output_buffer_tb" $$log; then \
	    status=1; fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)

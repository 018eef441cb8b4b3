# Output buffers of every group and their reader: make -f tb/evt/output_buffer.mk
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD  ?= $(ROOT)/build/evt_output_buffer
# DESIGN names another tree, for example a copy with a planted fault
DESIGN ?= $(ROOT)
SEEDS  ?= 1 2 3 4

SOURCES := $(addprefix $(DESIGN)/rtl/common/,bergamot_pkg.sv secded.sv block_ram.sv) \
           $(DESIGN)/rtl/evt/output_buffer.sv $(ROOT)/tb/evt/output_buffer_tb.sv

# Paths of a stored word and of a read pointer inside the design, for planted
# upsets, when they differ from the testbench's defaults
OUTPUT_WORD  ?=
READ_POINTER ?=
DEFINES := $(if $(OUTPUT_WORD)$(READ_POINTER),$(BUILD)/planted_paths.svh)

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-UNUSEDPARAM --assert \
                   --x-assign unique --x-initial unique -O2 -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"

.PHONY: run clean

# All 32 channels on every seed, then seven channels, whose last group has
# three. A run passes only with a PASS line, no FAIL or ERROR line and a zero
# exit status.
run:
	@$(foreach file,$(SOURCES),test -f $(file) || { echo "FAIL output_buffer_tb: $(file) is missing"; exit 1; };)
	@mkdir -p $(BUILD)/full $(BUILD)/seven
	@rm -f $(BUILD)/planted_paths.svh
	@$(if $(OUTPUT_WORD),echo '`define OUTPUT_WORD(group, address) $(OUTPUT_WORD)' >> $(BUILD)/planted_paths.svh)
	@$(if $(READ_POINTER),echo '`define READ_POINTER(group, channel) $(READ_POINTER)' >> $(BUILD)/planted_paths.svh)
	verilator $(VERILATOR_FLAGS) $(DEFINES) --top-module output_buffer_tb -Mdir $(BUILD)/full -o output_buffer_tb \
	  $(SOURCES) > $(BUILD)/build_full.log 2>&1 || \
	  { tail -30 $(BUILD)/build_full.log; echo "FAIL output_buffer_tb: build"; exit 1; }
	verilator $(VERILATOR_FLAGS) $(DEFINES) -GCHANNELS=7 --top-module output_buffer_tb \
	  -Mdir $(BUILD)/seven -o output_buffer_tb $(SOURCES) > $(BUILD)/build_seven.log 2>&1 || \
	  { tail -30 $(BUILD)/build_seven.log; echo "FAIL output_buffer_tb: build"; exit 1; }
	@status=0; for run in $(addprefix full:,$(SEEDS)) seven:1; do \
	  size=$${run%:*}; seed=$${run#*:}; log=$(BUILD)/run_$$size\_$$seed.log; \
	  $(BUILD)/$$size/output_buffer_tb +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  code=$$?; \
	  echo "$$size, seed $$seed:"; grep -E "^(PASS|FAIL|ERROR|output_buffer_tb)" $$log | head -20; \
	  if [ $$code -ne 0 ] || grep -q -E "^(FAIL|ERROR)" $$log || ! grep -q "^PASS output_buffer_tb" $$log; then \
	    status=1; fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)

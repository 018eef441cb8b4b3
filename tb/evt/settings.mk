# Window settings written in the middle of a trigger: make -f tb/evt/settings.mk
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD  ?= $(ROOT)/build/evt_settings
# DESIGN names another tree, for example a copy with a planted fault
DESIGN ?= $(ROOT)
SEEDS  ?= 1 2 3

SOURCES := $(addprefix $(DESIGN)/rtl/common/,bergamot_pkg.sv secded.sv sync_bits.sv reset_sync.sv) \
           $(wildcard $(DESIGN)/rtl/common/block_ram.sv) \
           $(sort $(wildcard $(DESIGN)/rtl/evt/*.sv)) \
           $(DESIGN)/rtl/event/event_crc.sv $(DESIGN)/rtl/event/event_builder.sv \
           $(ROOT)/tb/evt/settings_tb.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-UNUSEDPARAM --assert \
                   --x-assign unique --x-initial unique -O2 -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"

.PHONY: run clean

# A seed passes only with a PASS line, no FAIL or ERROR line and a zero exit status
run:
	@$(foreach file,$(SOURCES),test -f $(file) || { echo "FAIL settings_tb: $(file) is missing"; exit 1; };)
	@mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) --top-module settings_tb -Mdir $(BUILD)/obj -o settings_tb \
	  $(SOURCES) > $(BUILD)/build.log 2>&1 || \
	  { tail -30 $(BUILD)/build.log; echo "FAIL settings_tb: build"; exit 1; }
	@status=0; for seed in $(SEEDS); do \
	  log=$(BUILD)/run_$$seed.log; \
	  $(BUILD)/obj/settings_tb +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  code=$$?; \
	  echo "seed $$seed:"; grep -E "^(PASS|FAIL|ERROR|settings_tb)" $$log | head -20; \
	  if [ $$code -ne 0 ] || grep -q -E "^(FAIL|ERROR)" $$log || ! grep -q "^PASS settings_tb" $$log; then \
	    status=1; fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)

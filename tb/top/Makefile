# Top-level frame testbenches, built under build/top
ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/top
MODELS := $(ROOT)/tb/models/pll_sim.sv

# The frame only: clocks, resets, register block and the shared CDC cells
FRAME_RTL := $(addprefix $(ROOT)/,rtl/top/top_pkg.sv rtl/top/regmap_pkg.sv \
  rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/crossing_reset.sv \
  rtl/common/cdc_transaction.sv rtl/common/cdc_config.sv rtl/net/mdio_master.sv \
  rtl/top/clocks.sv rtl/top/trigger_settle.sv rtl/top/reset_control.sv rtl/top/registers.sv)

VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wall -Wno-fatal \
                   --x-assign unique --x-initial unique

TESTS := clocks_tb registers_tb

.PHONY: test $(TESTS)
test: $(TESTS)

define testbench
$(BUILD)/$(1)/$(1): $(1).sv $(FRAME_RTL) $(MODELS)
	mkdir -p $(BUILD)/$(1)
	verilator $(VERILATOR_FLAGS) --top-module $(1) -Mdir $(BUILD)/$(1) -o $(1) \
	  $(MODELS) $(FRAME_RTL) $(1).sv > $(BUILD)/$(1)/build.log 2>&1 || (cat $(BUILD)/$(1)/build.log; exit 1)

$(1): $(BUILD)/$(1)/$(1)
	$(BUILD)/$(1)/$(1) +verilator+seed+1 | tee $(BUILD)/$(1)/run.log
	grep -q "$(1): [0-9]* passed, 0 failed" $(BUILD)/$(1)/run.log
endef

$(foreach test,$(TESTS),$(eval $(call testbench,$(test))))

# Self-checking system testbench
ifneq ($(wildcard system.mk),)
include system.mk
test: system-tests
endif

# Testbench of bergamot_top itself, make top-bench
include top.mk

# Cases on bergamot_top (clock loss, pulser and engines in traffic), make top-cases
include case_bench.mk

# Four-state power-up run in Icarus, make xcheck
include xcheck.mk
include fault.mk

# Line coverage, gate-level smoke test (outside CI)
include coverage.mk
include gate.mk

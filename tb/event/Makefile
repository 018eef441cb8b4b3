# Event builder, ring and SDRAM controller: lint, unit testbenches, planted
# faults and out-of-context timing, all built under build/event
ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/event
RTL    := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models

PACKAGES   := $(RTL)/common/bergamot_pkg.sv $(RTL)/common/secded.sv
BUILDER    := $(RTL)/common/block_ram.sv $(RTL)/event/event_crc.sv $(RTL)/event/event_builder.sv
RING       := $(RTL)/event/ring_pointers.sv $(RTL)/event/sdram_controller.sv $(RTL)/event/event_ring.sv
SIM_MODELS := $(MODELS)/ecp5_ddr_sim.sv $(MODELS)/sdram_model.sv
SYSTEM     := lint.vlt $(PACKAGES) $(BUILDER) $(RING) $(SIM_MODELS) tb_event_system.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wall -j 2 -O2 \
                   --x-assign unique --x-initial unique

# the secded coder's loops need more than the default unroll limit at 64 bits
SLANG_FLAGS := --unroll-limit=100000

TESTS  := crc events upsets reset full wrap bandwidth rate
FAULTS := fault_trcd fault_capture

.PHONY: all test lint ooc area $(TESTS) $(FAULTS)

all: test

test: lint $(TESTS) $(FAULTS)

lint:
	verilator --lint-only -Wall lint.vlt $(PACKAGES) $(BUILDER) --top-module event_builder
	verilator --lint-only -Wall lint.vlt $(PACKAGES) $(BUILDER) --top-module event_builder -GNUM_CHANNELS=35
	verilator --lint-only -Wall $(RING) $(MODELS)/ecp5_ddr_sim.sv --top-module event_ring
	verilator --lint-only -Wall --timing $(MODELS)/sdram_model.sv --top-module sdram_model

# Simulators
$(BUILD)/crc/Vtb_event_crc: $(RTL)/event/event_crc.sv tb_event_crc.sv
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_event_crc -Mdir $(@D) $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

define system
$(BUILD)/$(1)/Vtb_event_system: $(SYSTEM)
	mkdir -p $$(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_event_system $(2) -Mdir $$(@D) $(SYSTEM) > $$(@D).log 2>&1 || (cat $$(@D).log; false)
endef

$(eval $(call system,full_ring,-GRING_BITS=25))
$(eval $(call system,small_ring,-GRING_BITS=13))
$(eval $(call system,fault_trcd,-GRING_BITS=25 -GFAULT=1))
$(eval $(call system,fault_capture,-GRING_BITS=25 -GFAULT=2))

# Tests
crc: $(BUILD)/crc/Vtb_event_crc
	$< | tee $(BUILD)/crc.out
	grep -q "tb_event_crc: PASS" $(BUILD)/crc.out

events upsets bandwidth rate: %: $(BUILD)/full_ring/Vtb_event_system
	$< +test=$@ | tee $(BUILD)/$@.out
	grep -q "tb_event_system: $@ PASS" $(BUILD)/$@.out

# A long reset loses refresh, which the model then reports and tolerates
reset: $(BUILD)/full_ring/Vtb_event_system
	$< +test=$@ +sdram_refresh_loss_ok | tee $(BUILD)/$@.out
	grep -q "tb_event_system: $@ PASS" $(BUILD)/$@.out

full wrap: %: $(BUILD)/small_ring/Vtb_event_system
	$< +test=$@ | tee $(BUILD)/$@.out
	grep -q "tb_event_system: $@ PASS" $(BUILD)/$@.out

# Planted faults must fail, and fail for the planted reason
fault_trcd: $(BUILD)/fault_trcd/Vtb_event_system
	! $< +test=events > $(BUILD)/$@.out 2>&1
	grep "sdram_model: tRCD" $(BUILD)/$@.out

fault_capture: $(BUILD)/fault_capture/Vtb_event_system
	! $< +test=events > $(BUILD)/$@.out 2>&1
	grep -m1 "FAIL.*expected a header" $(BUILD)/$@.out

# Out-of-context timing of the builder and the voted pointers. A run passes
# only if the routed Fmax line says PASS at OOC_FREQ.
OOC_FREQ ?= 120
OOC      := $(BUILD)/ooc_$(OOC_FREQ)
PNR_FLAGS := --85k --package CABGA554 --speed 8 --out-of-context --freq $(OOC_FREQ) --placer static

.PHONY: ooc_builder ooc_pointers
ooc: ooc_builder ooc_pointers

ooc_builder ooc_pointers: ooc_%: $(OOC)/%_pnr.log
	grep "Max frequency" $< | tail -1 | tee $(OOC)/$*_fmax.txt
	grep -q "PASS at $(OOC_FREQ)" $(OOC)/$*_fmax.txt

$(OOC)/builder.json: $(RTL)/front/ecp5_cells.sv $(PACKAGES) $(BUILDER)
	mkdir -p $(@D)
	yosys -q -l $(@D)/builder_yosys.log -p "read_slang $(SLANG_FLAGS) $^ --top event_builder; \
	  synth_ecp5 -top event_builder -json $@"

$(OOC)/pointers.json: $(RTL)/event/ring_pointers.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/pointers_yosys.log -p "read_slang $^ --top ring_pointers; \
	  synth_ecp5 -top ring_pointers -json $@"

$(OOC)/%_pnr.log: $(OOC)/%.json
	nextpnr-ecp5 $(PNR_FLAGS) --json $< --report $(OOC)/$*_report.json --log $@.partial > /dev/null 2>&1
	mv $@.partial $@

# Size of the builder with its 32 channels and of the ring with its controller,
# each flat and with -nowidelut like the whole-design flow
AREA := $(BUILD)/area

area: $(AREA)/builder_stat.txt $(AREA)/ring_stat.txt
	grep -E "LUT4|CCU2C|DPR16X4|TRELLIS_FF|DP16KD" $^

$(AREA)/builder_stat.txt: $(RTL)/front/ecp5_cells.sv $(PACKAGES) $(BUILDER)
	mkdir -p $(@D)
	yosys -q -p "read_slang $(SLANG_FLAGS) $^ --top event_builder; \
	  synth_ecp5 -nowidelut -top event_builder; tee -q -o $@ stat"

$(AREA)/ring_stat.txt: $(RTL)/common/bergamot_pkg.sv $(RING)
	mkdir -p $(@D)
	yosys -q -p "read_verilog -lib -specify +/ecp5/cells_bb.v; read_slang $^ --top event_ring; \
	  synth_ecp5 -nowidelut -top event_ring; tee -q -o $@ stat"

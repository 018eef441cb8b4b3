# Unit testbenches of the latency buffers, trigger path, matchers and lookup
ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/evt
COMMON := $(ROOT)/rtl/common/bergamot_pkg.sv $(ROOT)/rtl/common/secded.sv \
          $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/reset_sync.sv
EVT := $(addprefix $(ROOT)/rtl/evt/,trigger_sampler.sv trigger_fifo.sv coarse_crossing.sv \
         trigger_dispatch.sv latency_buffer.sv matcher.sv channel_lookup.sv hit_queue.sv \
         channel_backend.sv backend_array.sv)
RTL ?= $(COMMON) $(EVT)

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-UNUSEDPARAM --assert -O2 -j 2

TESTS := secded latency_buffer lookup backend

.PHONY: all lint synth planted clean $(TESTS)

all: lint $(TESTS)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(COMMON) $(EVT) --top-module backend_array

define testbench
$(1):
	mkdir -p $(BUILD)/$(1)
	verilator $(VERILATOR_FLAGS) --top-module $(1)_tb -Mdir $(BUILD)/$(1) -o $(1)_tb \
	  $(RTL) $(2) $(ROOT)/tb/evt/$(1)_tb.sv > $(BUILD)/$(1)/build.log 2>&1 || \
	  (tail -20 $(BUILD)/$(1)/build.log; exit 1)
	$(BUILD)/$(1)/$(1)_tb | tee $(BUILD)/$(1)/run.log | grep -E "PASS|FAIL|ERROR" | head -20
	grep -q "^PASS" $(BUILD)/$(1)/run.log
endef

$(eval $(call testbench,secded,))
$(eval $(call testbench,latency_buffer,))
$(eval $(call testbench,lookup,$(ROOT)/tb/evt/lookup_reference.sv))
$(eval $(call testbench,backend,$(ROOT)/tb/evt/lookup_reference.sv))

synth:
	$(ROOT)/tb/evt/synth_check.sh $(BUILD)/synth

planted:
	$(ROOT)/tb/evt/planted_faults.sh $(BUILD)/planted

clean:
	rm -rf $(BUILD)

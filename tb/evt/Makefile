# Unit testbenches of the latency buffers, trigger path, matchers and lookup
ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/evt
COMMON := $(ROOT)/rtl/common/bergamot_pkg.sv $(ROOT)/rtl/common/secded.sv \
          $(ROOT)/rtl/common/block_ram.sv $(ROOT)/rtl/common/sync_bits.sv \
          $(ROOT)/rtl/common/reset_sync.sv
EVT := $(addprefix $(ROOT)/rtl/evt/,trigger_sampler.sv trigger_fifo.sv coarse_crossing.sv \
         trigger_dispatch.sv latency_buffer.sv matcher.sv shared_lookup.sv \
         output_buffer.sv channel_backend.sv backend_array.sv)
RTL ?= $(COMMON) $(EVT)

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-UNUSEDPARAM --assert -O2 -j 2

TESTS := secded compare latency_buffer lookup backend settle settle_wrap model

.PHONY: all test lint synth planted rate clean $(TESTS)

all: lint $(TESTS)

# Every check of the evt back end; make stops at the first failure
test: lint $(TESTS) synth planted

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
$(eval $(call testbench,compare,))
$(eval $(call testbench,latency_buffer,))
$(eval $(call testbench,lookup,$(ROOT)/tb/evt/lookup_reference.sv))
$(eval $(call testbench,backend,$(ROOT)/tb/evt/lookup_reference.sv))

# Triggers at a tdc reset and after an evt reset, with the reg-side books
SETTLE_RTL := $(addprefix $(ROOT)/rtl/,common/crossing_reset.sv common/cdc_transaction.sv top/trigger_settle.sv \
  event/event_crc.sv event/event_builder.sv)
$(eval $(call testbench,settle,$(SETTLE_RTL)))

# The reg-side books alone across the wrap of the issued count
$(eval $(call testbench,settle_wrap,$(SETTLE_RTL)))

# Four channels on one shared lookup against the C++ back-end model, word for word
MODEL_LIBRARY := $(BUILD)/model/libbergamot_backend.a
MODEL_RUNS := --seed=1 --offset=600|--seed=2 --offset=40|--seed=3 --offset=600 --stress|--seed=4 --offset=300 --triggers=4000|--seed=5 --offset=600 --rated

$(MODEL_LIBRARY): $(ROOT)/model/backend.cpp $(ROOT)/model/backend_stream.cpp $(ROOT)/model/include/bergamot/backend.h
	$(MAKE) -C $(ROOT) -f model/backend.mk BACKEND_BUILD=$(BUILD)/model $(MODEL_LIBRARY)

model: $(MODEL_LIBRARY)
	mkdir -p $(BUILD)/model_compare
	verilator --cc --exe --build -O2 -j 2 -Wall -Wno-fatal -Wno-UNUSEDPARAM --assert \
	  --top-module model_bench -Mdir $(BUILD)/model_compare -o model_compare \
	  -CFLAGS "-std=c++17 -I$(ROOT)/model/include" -LDFLAGS "$(MODEL_LIBRARY)" \
	  $(RTL) $(ROOT)/tb/evt/model_bench.sv $(ROOT)/tb/evt/model_compare.cpp \
	  > $(BUILD)/model_compare/build.log 2>&1 || (tail -20 $(BUILD)/model_compare/build.log; exit 1)
	@echo '$(MODEL_RUNS)' | tr '|' '\n' | while read -r arguments; do \
	  $(BUILD)/model_compare/model_compare $$arguments > $(BUILD)/model_compare/run.log 2>&1; status=$$?; \
	  grep -E "^(model_compare|PASS|FAIL|ERROR)" $(BUILD)/model_compare/run.log | head -12; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS" $(BUILD)/model_compare/run.log; then exit 1; fi; \
	done

synth:
	$(ROOT)/tb/evt/synth_check.sh $(BUILD)/synth

planted:
	$(ROOT)/tb/evt/planted_faults.sh $(BUILD)/planted

# Trigger start delays in the system testbench at 300 and 600 kHz, outside CI
rate:
	$(ROOT)/tb/evt/rate_runs.sh $(BUILD)/rate

clean:
	rm -rf $(BUILD)

# Network unit testbenches, built under build/net
ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/net
RTL   := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models

COMMON_RTL := $(RTL)/common/reset_sync.sv $(RTL)/common/sync_bits.sv $(RTL)/common/secded.sv $(MODELS)/ecp5_ddr_sim.sv \
              $(RTL)/net/net_pkg.sv $(filter-out $(RTL)/net/net_pkg.sv,$(wildcard $(RTL)/net/*.sv))
MODEL_CPP := $(MODELS)/rgmii_phy.cpp $(MODELS)/daq_packet.cpp $(MODELS)/daq_model.cpp
VERILATOR_FLAGS := --cc --exe --build -j 2 -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
                   --x-assign unique --x-initial unique \
                   -CFLAGS "-O1 -std=c++17 -I$(MODELS) -I$(ROOT)/tb/net"

TESTS := tb_mac_arp tb_net_top

.PHONY: all test lint fault $(TESTS)
all: test

define testbench
$(BUILD)/$(1)/V$(1): $(1).cpp $(wildcard $(2).sv) $(COMMON_RTL) $(MODEL_CPP) $(wildcard $(MODELS)/*.h) clocks.h
	mkdir -p $(BUILD)/$(1)
	verilator $(VERILATOR_FLAGS) $(3) --top-module $(2) -Mdir $(BUILD)/$(1) -o V$(1) \
	  $(COMMON_RTL) $(wildcard $(2).sv) $(1).cpp $(MODEL_CPP)

$(1): $(BUILD)/$(1)/V$(1)
	$(BUILD)/$(1)/V$(1)
endef

$(eval $(call testbench,tb_mac_arp,mac_arp_top))
$(eval $(call testbench,tb_net_top,net_top,-GTIMER_CYCLES=9000 -GFLUSH_CYCLES=180 -GQUIET_CYCLES=500))

test: $(TESTS)

lint:
	verilator --lint-only -Wall $(COMMON_RTL) --top-module net_top

# Planted fault: the sequence number advances by two after each request, so
# the next request is dropped. The testbench must fail on this copy.
FAULT := $(BUILD)/fault
fault:
	rm -rf $(FAULT) && mkdir -p $(FAULT)/rtl
	cp $(RTL)/net/*.sv $(FAULT)/rtl/
	sed -i "s/next_sequence <= next_sequence + 1'b1;/next_sequence <= next_sequence + 16'd2;/" $(FAULT)/rtl/register_sequence.sv
	! cmp -s $(RTL)/net/register_sequence.sv $(FAULT)/rtl/register_sequence.sv
	verilator $(VERILATOR_FLAGS) -GTIMER_CYCLES=9000 -GFLUSH_CYCLES=180 -GQUIET_CYCLES=500 \
	  --top-module net_top -Mdir $(FAULT)/obj -o Vtb_net_top \
	  $(RTL)/common/reset_sync.sv $(RTL)/common/sync_bits.sv $(RTL)/common/secded.sv $(MODELS)/ecp5_ddr_sim.sv \
	  $(FAULT)/rtl/net_pkg.sv $(filter-out $(FAULT)/rtl/net_pkg.sv,$(patsubst $(RTL)/net/%,$(FAULT)/rtl/%,$(wildcard $(RTL)/net/*.sv))) \
	  tb_net_top.cpp $(MODEL_CPP) > $(FAULT)/build.log
	if $(FAULT)/obj/Vtb_net_top > $(FAULT)/run.log; then echo "planted fault NOT caught"; exit 1; \
	else grep FAIL $(FAULT)/run.log | head -3; echo "planted fault caught"; fi

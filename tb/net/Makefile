# Network unit testbenches, built under build/net
ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/net
RTL   := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models

COMMON_RTL := $(RTL)/common/reset_sync.sv $(RTL)/common/sync_bits.sv $(RTL)/common/secded.sv $(RTL)/common/block_ram.sv $(MODELS)/ecp5_ddr_sim.sv \
              $(RTL)/net/net_pkg.sv $(filter-out $(RTL)/net/net_pkg.sv,$(wildcard $(RTL)/net/*.sv))
MODEL_CPP := $(MODELS)/rgmii_phy.cpp $(MODELS)/daq_packet.cpp $(MODELS)/daq_model.cpp
VERILATOR_FLAGS := --cc --exe --build -j 2 -Wall --assert -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
                   --x-assign unique --x-initial unique \
                   -CFLAGS "-O1 -std=c++17 -I$(MODELS) -I$(ROOT)/tb/net"

TESTS := tb_mac_arp tb_net_top tb_link_cases
CASES := $(ROOT)/tests/cases/link
COUNTER_CASES := $(ROOT)/tests/cases/link_counters
NET_GENERICS := -GTIMER_CYCLES=9000 -GFLUSH_CYCLES=180 -GQUIET_CYCLES=500

.PHONY: all test lint fault link-counters $(TESTS) reply_decode_tb
all: test

define testbench
$(BUILD)/$(1)/V$(1): $(1).cpp $(wildcard $(2).sv) $(COMMON_RTL) $(MODEL_CPP) $(wildcard $(MODELS)/*.h) $(wildcard *.h)
	mkdir -p $(BUILD)/$(1)
	verilator $(VERILATOR_FLAGS) $(3) --top-module $(2) -Mdir $(BUILD)/$(1) -o V$(1) \
	  $(COMMON_RTL) $(wildcard $(2).sv) $(1).cpp $(MODEL_CPP)

$(1): $(BUILD)/$(1)/V$(1)
	$(BUILD)/$(1)/V$(1) $(4)
endef

$(eval $(call testbench,tb_mac_arp,mac_arp_top))
$(eval $(call testbench,tb_net_top,net_top,$(NET_GENERICS)))
$(eval $(call testbench,tb_link_cases,net_top,$(NET_GENERICS),$(CASES)))

test: $(TESTS) reply_decode_tb

# LINK_STATUS counts of dropped frames, a step of its own in make test
link-counters: $(BUILD)/tb_link_cases/Vtb_link_cases
	$(BUILD)/tb_link_cases/Vtb_link_cases $(COUNTER_CASES)

# SECDED correction of reply words in register_transmit, in SystemVerilog
$(BUILD)/reply_decode_tb/reply_decode_tb: reply_decode_tb.sv $(RTL)/common/secded.sv $(RTL)/net/register_transmit.sv
	mkdir -p $(BUILD)/reply_decode_tb
	verilator --binary --timing -j 2 -Wall --top-module reply_decode_tb -Mdir $(BUILD)/reply_decode_tb \
	  -o reply_decode_tb $(RTL)/common/secded.sv $(RTL)/net/register_transmit.sv reply_decode_tb.sv

reply_decode_tb: $(BUILD)/reply_decode_tb/reply_decode_tb
	$(BUILD)/reply_decode_tb/reply_decode_tb | tee $(BUILD)/reply_decode_tb/run.log
	grep -q "reply_decode_tb: .* PASSED" $(BUILD)/reply_decode_tb/run.log

lint:
	verilator --lint-only -Wall $(COMMON_RTL) --top-module net_top

# Planted faults, each in its own copy of the RTL, and the testbench that
# must fail on it:
#   sequence  the sequence number advances by two, so the next request is
#             dropped (tb_net_top)
#   probe     a replayed packet that does not fit below L never gets a probe,
#             which stalls the link after a resync (tb_link_cases)
#   settle    IDLE waits one settle cycle instead of three, so it can act on
#             decisions taken from old offsets (assertions in readout_sender)
#   ahead     the cycle after a walk that read the table ahead does not
#             restart the settle cycles, so IDLE can act on the entry read past
#             the walk (assertions in readout_sender, in the case
#             ack_inside_packet_after_resync)
FAULT := $(BUILD)/fault
FAULT_SOURCES = $(RTL)/common/reset_sync.sv $(RTL)/common/sync_bits.sv $(RTL)/common/secded.sv $(RTL)/common/block_ram.sv $(MODELS)/ecp5_ddr_sim.sv \
  $(FAULT)/$(1)/rtl/net_pkg.sv $(filter-out $(FAULT)/$(1)/rtl/net_pkg.sv,$(patsubst $(RTL)/net/%,$(FAULT)/$(1)/rtl/%,$(wildcard $(RTL)/net/*.sv)))

# name, file, sed expression, testbench, testbench arguments
define planted
	rm -rf $(FAULT)/$(1) && mkdir -p $(FAULT)/$(1)/rtl
	cp $(RTL)/net/*.sv $(FAULT)/$(1)/rtl/
	sed -i "$(3)" $(FAULT)/$(1)/rtl/$(2)
	! cmp -s $(RTL)/net/$(2) $(FAULT)/$(1)/rtl/$(2)
	verilator $(VERILATOR_FLAGS) $(NET_GENERICS) --top-module net_top -Mdir $(FAULT)/$(1)/obj -o V$(4) \
	  $(call FAULT_SOURCES,$(1)) $(4).cpp $(MODEL_CPP) > $(FAULT)/$(1)/build.log
	if $(FAULT)/$(1)/obj/V$(4) $(5) > $(FAULT)/$(1)/run.log; then echo "planted fault $(1) NOT caught"; exit 1; \
	else grep FAIL $(FAULT)/$(1)/run.log | head -3; echo "planted fault $(1) caught"; fi
endef

fault:
	$(call planted,sequence,register_sequence.sv,s/next.next_sequence = voted.next_sequence + 1'b1;/next.next_sequence = voted.next_sequence + 16'd2;/,tb_net_top,)
	$(call planted,probe,readout_sender.sv,s/replaying ? !replay_fits :/replaying ? 1'b0 :/,tb_link_cases,$(CASES))
	$(call planted,settle,readout_sender.sv,s/if (commanding || state != IDLE) settle <= 2'd3;/if (commanding || state != IDLE) settle <= 2'd1;/,tb_net_top,)
	$(call planted,ahead,readout_sender.sv,s/^                      || table_ahead;/                      ;/,tb_link_cases,$(CASES))

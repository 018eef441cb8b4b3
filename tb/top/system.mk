# Self-checking top-level testbench against the reference model

SYSTEM_MK    := $(abspath $(lastword $(MAKEFILE_LIST)))
SYSTEM_TB    := $(patsubst %/,%,$(dir $(SYSTEM_MK)))
SYSTEM_ROOT  := $(abspath $(SYSTEM_TB)/../..)
SYSTEM_BUILD ?= $(SYSTEM_ROOT)/build/tb_top
# the units and the model may be taken from another tree, such as an exported commit
DESIGN_ROOT  ?= $(SYSTEM_ROOT)
# two benches build at once with two jobs each
SYSTEM_JOBS  ?= 2

MODEL_LIBRARY   := $(SYSTEM_BUILD)/model/libbergamot_front.a
BACKEND_LIBRARY := $(SYSTEM_BUILD)/model/libbergamot_backend.a

FRONT_RTL := $(addprefix $(DESIGN_ROOT)/, \
  rtl/common/bergamot_pkg.sv rtl/front/tdc_front_pkg.sv rtl/common/sync_bits.sv \
  rtl/front/tdc_line.sv rtl/front/tdc_encoder.sv rtl/front/edge_pairing.sv \
  rtl/front/coarse_counter.sv rtl/front/tdc_channel.sv) \
  $(SYSTEM_ROOT)/tb/top/front_bench.sv

EVT_RTL := $(addprefix $(DESIGN_ROOT)/, \
  rtl/common/bergamot_pkg.sv rtl/front/tdc_front_pkg.sv rtl/common/sync_bits.sv \
  rtl/common/reset_sync.sv rtl/common/secded.sv rtl/common/block_ram.sv \
  rtl/common/crossing_reset.sv rtl/common/cdc_transaction.sv rtl/top/trigger_settle.sv \
  rtl/front/tdc_line.sv rtl/front/tdc_encoder.sv rtl/front/edge_pairing.sv \
  rtl/front/coarse_counter.sv rtl/front/tdc_channel.sv \
  rtl/evt/trigger_sampler.sv rtl/evt/trigger_fifo.sv rtl/evt/coarse_crossing.sv \
  rtl/evt/trigger_dispatch.sv rtl/evt/latency_buffer.sv rtl/evt/matcher.sv \
  rtl/evt/shared_lookup.sv rtl/evt/output_buffer.sv rtl/evt/channel_backend.sv \
  rtl/evt/backend_array.sv rtl/event/event_crc.sv rtl/event/event_builder.sv) \
  $(SYSTEM_ROOT)/tb/top/system_bench.sv $(SYSTEM_ROOT)/tb/top/reset_checks.sv $(SYSTEM_ROOT)/tb/top/system.vlt

TB_SOURCES := $(addprefix $(SYSTEM_ROOT)/tb/top/,bergamot_tb.cpp front_stage.cpp)
SYSTEM_SOURCES := $(addprefix $(SYSTEM_ROOT)/tb/top/,bergamot_tb.cpp system_stage.cpp)
TB_HEADERS := $(wildcard $(SYSTEM_ROOT)/tb/top/*.h) $(wildcard $(DESIGN_ROOT)/model/include/bergamot/*.h)

SYSTEM_VERILATOR := verilator --cc --exe --build -j $(SYSTEM_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wwarn-WIDTH \
  --assert --x-assign unique --x-initial unique --timescale 1ps/1ps -DBERGAMOT_SIM_LINE \
  -CFLAGS "-std=c++17 -O1 -I$(DESIGN_ROOT)/model/include -I$(SYSTEM_ROOT)/tb/top" \
  -LDFLAGS "$(MODEL_LIBRARY)"

# A unit whose port changes width must not be padded silently inside a bench
BENCH_PORTS_CHECK = @if grep -A3 "Warning-WIDTH" $(dir $@)build.log | grep -q "tb/top/"; then \
	  grep -A3 "Warning-WIDTH" $(dir $@)build.log; rm -f $@; exit 1; fi

SYSTEM_CASES := $(sort $(wildcard $(SYSTEM_ROOT)/tb/top/cases/*.case))
# longer forms of the reset, stall and pause cases, outside CI
LONG_CASES   := $(sort $(wildcard $(SYSTEM_ROOT)/tb/top/cases/long/*.case))

.PHONY: system-tests system-tests-long system-build

system-build: $(SYSTEM_BUILD)/front/bergamot_tb $(SYSTEM_BUILD)/front_flip/bergamot_tb \
              $(SYSTEM_BUILD)/system/bergamot_tb $(SYSTEM_BUILD)/system_event/bergamot_tb \
              $(SYSTEM_BUILD)/link/bergamot_tb $(SYSTEM_BUILD)/link_ring/bergamot_tb

$(MODEL_LIBRARY): FORCE_MODEL
	$(MAKE) --no-print-directory -C $(DESIGN_ROOT) -f model/front.mk FRONT_BUILD=$(SYSTEM_BUILD)/model $@

$(BACKEND_LIBRARY): FORCE_MODEL
	$(MAKE) --no-print-directory -C $(DESIGN_ROOT) -f model/backend.mk BACKEND_BUILD=$(SYSTEM_BUILD)/model $@

.PHONY: FORCE_MODEL
FORCE_MODEL:

$(SYSTEM_BUILD)/front/bergamot_tb: $(FRONT_RTL) $(TB_SOURCES) $(TB_HEADERS) $(MODEL_LIBRARY)
	@mkdir -p $(dir $@)
	$(SYSTEM_VERILATOR) --top-module front_bench -Mdir $(dir $@) -o bergamot_tb \
	  $(FRONT_RTL) $(TB_SOURCES) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)
	$(BENCH_PORTS_CHECK)

# the same bench with a bit flipped in the hit word of channel 5
$(SYSTEM_BUILD)/front_flip/bergamot_tb: $(FRONT_RTL) $(TB_SOURCES) $(TB_HEADERS) $(MODEL_LIBRARY)
	@mkdir -p $(dir $@)
	$(SYSTEM_VERILATOR) -DTB_PLANT_FLIP --top-module front_bench -Mdir $(dir $@) -o bergamot_tb \
	  $(FRONT_RTL) $(TB_SOURCES) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)
	$(BENCH_PORTS_CHECK)

$(SYSTEM_BUILD)/system/bergamot_tb: $(EVT_RTL) $(SYSTEM_SOURCES) $(TB_HEADERS) $(MODEL_LIBRARY) $(BACKEND_LIBRARY)
	@mkdir -p $(dir $@)
	$(SYSTEM_VERILATOR) -CFLAGS "-DTB_SYSTEM" -LDFLAGS "$(BACKEND_LIBRARY)" \
	  --top-module system_bench -Mdir $(dir $@) -o bergamot_tb \
	  $(EVT_RTL) $(SYSTEM_SOURCES) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)
	$(BENCH_PORTS_CHECK)

# the network and ring units change their file lists, so they are taken whole
NET_RTL  := $(DESIGN_ROOT)/rtl/net/net_pkg.sv \
  $(filter-out %/net_pkg.sv,$(sort $(wildcard $(DESIGN_ROOT)/rtl/net/*.sv)))
# the same bench with a bit flipped in channel 7's hit words on the way to the ring
$(SYSTEM_BUILD)/system_event/bergamot_tb: $(EVT_RTL) $(SYSTEM_SOURCES) $(TB_HEADERS) $(MODEL_LIBRARY) $(BACKEND_LIBRARY)
	@mkdir -p $(dir $@)
	$(SYSTEM_VERILATOR) -DTB_PLANT_EVENT -CFLAGS "-DTB_SYSTEM" \
	  -LDFLAGS "$(BACKEND_LIBRARY)" --top-module system_bench -Mdir $(dir $@) -o bergamot_tb \
	  $(EVT_RTL) $(SYSTEM_SOURCES) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)
	$(BENCH_PORTS_CHECK)

LINK_RTL := $(EVT_RTL) $(addprefix $(DESIGN_ROOT)/, \
  rtl/event/ring_pointers.sv rtl/event/sdram_controller.sv rtl/event/event_ring.sv \
  tb/models/ecp5_ddr_sim.sv tb/models/sdram_model.sv) \
  $(NET_RTL) $(SYSTEM_ROOT)/tb/top/link_bench.sv $(SYSTEM_ROOT)/tb/top/link_reset_checks.sv
LINK_SOURCES := $(addprefix $(SYSTEM_ROOT)/tb/top/,bergamot_tb.cpp system_stage.cpp) \
  $(addprefix $(DESIGN_ROOT)/tb/models/,daq_model.cpp daq_packet.cpp rgmii_phy.cpp)

# The SDRAM model and the board delays need timing. The retransmission timer is cut
# to 44 us and the register port's quiet time after a reg reset to 40 us, so that
# replays and register sessions happen inside a short run.
$(SYSTEM_BUILD)/link/bergamot_tb: $(LINK_RTL) $(LINK_SOURCES) $(TB_HEADERS) $(MODEL_LIBRARY) $(BACKEND_LIBRARY)
	@mkdir -p $(dir $@)
	$(subst --timescale 1ps/1ps,--timescale 1ns/1ps --timing,$(SYSTEM_VERILATOR)) \
	  -CFLAGS "-DTB_LINK -I$(DESIGN_ROOT)/tb/models" -LDFLAGS "$(BACKEND_LIBRARY)" \
	  --top-module link_bench -GTIMER_CYCLES=4000 -GQUIET_CYCLES=2000 -Mdir $(dir $@) -o bergamot_tb \
	  $(LINK_RTL) $(LINK_SOURCES) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)
	$(BENCH_PORTS_CHECK)

# the link bench with a 4 KB ring, which a DAQ stall or pause fills in tens of microseconds
$(SYSTEM_BUILD)/link_ring/bergamot_tb: $(LINK_RTL) $(LINK_SOURCES) $(TB_HEADERS) $(MODEL_LIBRARY) $(BACKEND_LIBRARY)
	@mkdir -p $(dir $@)
	$(subst --timescale 1ps/1ps,--timescale 1ns/1ps --timing,$(SYSTEM_VERILATOR)) \
	  -CFLAGS "-DTB_LINK -I$(DESIGN_ROOT)/tb/models" -LDFLAGS "$(BACKEND_LIBRARY)" \
	  --top-module link_bench -GTIMER_CYCLES=4000 -GQUIET_CYCLES=2000 -GRING_BITS=12 -Mdir $(dir $@) -o bergamot_tb \
	  $(LINK_RTL) $(LINK_SOURCES) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)
	$(BENCH_PORTS_CHECK)

system-tests:
	$(MAKE) --no-print-directory -f $(SYSTEM_MK) -j 2 system-build
	$(SYSTEM_ROOT)/tb/top/run_cases.sh $(SYSTEM_BUILD) $(SYSTEM_CASES)

system-tests-long:
	$(MAKE) --no-print-directory -f $(SYSTEM_MK) -j 2 system-build
	$(SYSTEM_ROOT)/tb/top/run_cases.sh $(SYSTEM_BUILD) $(LONG_CASES)

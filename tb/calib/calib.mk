# Code-density engine against the calibration model: make -f tb/calib/calib.mk calib
# ENGINE names another engine source to run it on the same bench.
ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CALIB_BUILD ?= $(ROOT)/build/calib
ENGINE      ?= $(ROOT)/rtl/calib/density_engine.sv
SEEDS       ?= 1 2

SOURCES := $(ROOT)/rtl/common/bergamot_pkg.sv $(ROOT)/rtl/common/secded.sv $(ROOT)/rtl/common/block_ram.sv \
           $(ROOT)/rtl/calib/stream_select.sv $(ROOT)/rtl/calib/engine_ram.sv $(ENGINE) $(ROOT)/tb/calib/density_engine_tb.sv

MODEL_LIBRARY := $(CALIB_BUILD)/model/libbergamot_front.a
GENERATOR     := $(CALIB_BUILD)/engine_case
BENCH         := $(CALIB_BUILD)/obj/density_engine_tb
CASES         := $(CALIB_BUILD)/cases

# Each case is one engine fed from its channel 0 on, because the engine calibrates its
# channels in that order. Channel 8 has a commensurate pulser, so its histograms are
# refused. The engine is reset while channel 10 collects, and then builds the second
# table of channel 9 with the P_cal kept from the first. The sweep case builds all eight
# tables with period bursts in between, refuses a ninth histogram from a commensurate
# pulser on channel 24 and builds a second table for channel 25 into bank 0.
CASE_NAMES := typical_engine0 fast_engine1_reset slow_engine2 typical_engine3_sweep
case_typical_engine0           := --engine 0 --channels 0-3 --corner typical --seed 1 --m 12
case_fast_engine1_reset        := --engine 1 --channels 8-10 --corner fast --seed 3 --m 12 --commensurate 8 \
                                  --tables 5 --reset-in-table 2 --reset-after 2000 --burst-length 32
case_slow_engine2              := --engine 2 --channels 16-21 --corner slow --seed 2 --m 12
case_typical_engine3_sweep     := --engine 3 --channels 24-31 --corner typical --seed 4 --m 12 --tables 10 \
                                  --commensurate-table 8 --burst-every 1000 --burst-length 128

CXXFLAGS_CALIB := -std=c++17 -O2 -Wall -Wextra -Wshadow -Wconversion -Wno-sign-conversion

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-UNUSEDPARAM --assert -O2 -j 2

.PHONY: calib calib-planted calib-cases calib-bench FORCE_CALIB

$(MODEL_LIBRARY): FORCE_CALIB
	$(MAKE) --no-print-directory -C $(ROOT) -f model/front.mk FRONT_BUILD=$(CALIB_BUILD)/model $(MODEL_LIBRARY)

$(GENERATOR): $(ROOT)/tb/calib/engine_case.cpp $(MODEL_LIBRARY)
	g++ $(CXXFLAGS_CALIB) -I$(ROOT)/model/include $< $(MODEL_LIBRARY) -o $@

calib-cases: $(GENERATOR)
	@mkdir -p $(CASES)
	@$(foreach name,$(CASE_NAMES),$(GENERATOR) $(case_$(name)) --out $(CASES)/$(name) > $(CASES)/$(name).txt || \
	  { cat $(CASES)/$(name).txt; echo "FAIL calib: case $(name) not generated"; exit 1; };)

calib-bench:
	@$(foreach file,$(SOURCES),test -f $(file) || { echo "FAIL calib: $(file) is missing"; exit 1; };)
	@mkdir -p $(CALIB_BUILD)/obj
	verilator $(VERILATOR_FLAGS) --top-module density_engine_tb -Mdir $(CALIB_BUILD)/obj -o density_engine_tb \
	  $(SOURCES) > $(CALIB_BUILD)/build.log 2>&1 || \
	  { tail -30 $(CALIB_BUILD)/build.log; echo "FAIL calib: build"; exit 1; }

# Case, seed and further arguments of each run. The last run upsets one bit of the
# engine's RAM about every 2000 cycles, and every result must stay the same.
RUNS := $(foreach name,$(CASE_NAMES),$(foreach seed,$(SEEDS),$(name):$(seed):)) typical_engine0:3:+upsets=2000

# A run passes only with a PASS line, no FAIL line and a zero exit status
calib: calib-cases calib-bench
	@status=0; for run in $(RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; seed=$${rest%%:*}; extra=$${rest#*:}; \
	  log=$(CALIB_BUILD)/run_$${name}_$$seed.log; \
	  $(BENCH) +stream=$(CASES)/$$name.stream +expect=$(CASES)/$$name.expect +verilator+seed+$$seed $$extra \
	    > $$log 2>&1; \
	  code=$$?; \
	  echo "$$name, seed $$seed$${extra:+, $$extra}:"; grep -E "^(PASS|FAIL|ERROR|channel|density_engine_tb)" $$log | head -24; \
	  if [ $$code -ne 0 ] || grep -q "^FAIL" $$log || ! grep -q "^PASS density_engine_tb" $$log; then status=1; fi; \
	done; exit $$status

# Each plant must make the bench fail with its own error. table_word changes one
# expected table word of channel 3 (code 100 of the falling table, bank 1), m_plus_one
# runs the engine with M twice the model's, and double_upsets flips two bits of a RAM
# word at a time.
calib-planted: calib-cases calib-bench
	@status=0; \
	planted=$(CALIB_BUILD)/planted; mkdir -p $$planted; \
	sed 's/^build 3 364 .*/build 3 364 fff/' $(CASES)/typical_engine0.expect > $$planted/table_word.expect; \
	if cmp -s $(CASES)/typical_engine0.expect $$planted/table_word.expect; then \
	  echo "FAIL calib-planted: table_word did not apply"; status=1; fi; \
	$(BENCH) +stream=$(CASES)/typical_engine0.stream +expect=$$planted/table_word.expect +verilator+seed+1 \
	  > $$planted/table_word.log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -q "^FAIL" $$planted/table_word.log && grep -q "channel 3 write 364" $$planted/table_word.log; then \
	  echo "plant table_word caught: $$(grep -m1 'channel 3 write 364' $$planted/table_word.log)"; \
	else echo "FAIL calib-planted: table_word not caught"; status=1; fi; \
	$(BENCH) +stream=$(CASES)/typical_engine0.stream +expect=$(CASES)/typical_engine0.expect +m_log2=13 \
	  +verilator+seed+1 > $$planted/m_plus_one.log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -q "^FAIL" $$planted/m_plus_one.log && grep -q "channel 0 finished 0 histograms" $$planted/m_plus_one.log; then \
	  echo "plant m_plus_one caught: $$(grep -m1 'channel 0 finished 0 histograms' $$planted/m_plus_one.log)"; \
	else echo "FAIL calib-planted: m_plus_one not caught"; status=1; fi; \
	$(BENCH) +stream=$(CASES)/typical_engine0.stream +expect=$(CASES)/typical_engine0.expect +upsets=2000 \
	  +upset_bits=2 +verilator+seed+1 > $$planted/double_upsets.log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -q "^FAIL" $$planted/double_upsets.log && grep -q "double 1" $$planted/double_upsets.log; then \
	  echo "plant double_upsets caught: $$(grep -m1 'double 1' $$planted/double_upsets.log)"; \
	else echo "FAIL calib-planted: double_upsets not caught"; status=1; fi; \
	exit $$status

# The carry-chain select and the engines' RAM as synthesized, against their RTL
.PHONY: calib-netlist calib-netlist-planted

calib-netlist:
	python3 $(ROOT)/tb/calib/select_check.py --work $(CALIB_BUILD)/select_check
	OUT=$(CALIB_BUILD)/engine_ram sh $(ROOT)/tb/calib/engine_ram_check.sh > $(CALIB_BUILD)/engine_ram.log 2>&1 || \
	  { cat $(CALIB_BUILD)/engine_ram.log; echo "FAIL calib-netlist: engine_ram"; exit 1; }
	@grep "^PASS" $(CALIB_BUILD)/engine_ram.log

# Each plant must make its check fail: first_half gives the first half of every chain
# the wrong generate, no_twin leaves the twin write off the read port and read_rows
# swaps two read address bits of every EBR.
calib-netlist-planted:
	@status=0; planted=$(CALIB_BUILD)/planted; mkdir -p $$planted; \
	sed "s/inits\[0\] = 16'h0008;/inits[0] = 16'h0002;/" $(ROOT)/rtl/calib/stream_select.sv > $$planted/first_half.sv; \
	sed 's/\.CEB(read_enable || twin), \.WEB(twin)/.CEB(read_enable), .WEB(1'"'"'b0)/' \
	  $(ROOT)/rtl/calib/engine_ram.sv > $$planted/no_twin.sv; \
	sed 's/\.ADB3(read_row\[0\]), \.ADB4(read_row\[1\])/.ADB3(read_row[1]), .ADB4(read_row[0])/' \
	  $(ROOT)/rtl/calib/engine_ram.sv > $$planted/read_rows.sv; \
	cmp -s $$planted/first_half.sv $(ROOT)/rtl/calib/stream_select.sv && { echo "FAIL calib-netlist-planted: first_half did not apply"; status=1; }; \
	cmp -s $$planted/no_twin.sv $(ROOT)/rtl/calib/engine_ram.sv && { echo "FAIL calib-netlist-planted: no_twin did not apply"; status=1; }; \
	cmp -s $$planted/read_rows.sv $(ROOT)/rtl/calib/engine_ram.sv && { echo "FAIL calib-netlist-planted: read_rows did not apply"; status=1; }; \
	if python3 $(ROOT)/tb/calib/select_check.py --work $$planted/first_half --module $$planted/first_half.sv \
	  > $$planted/first_half.log 2>&1 || ! grep -q "differ from the AND-OR" $$planted/first_half.log; then \
	  echo "FAIL calib-netlist-planted: first_half not caught"; status=1; \
	else echo "plant first_half caught: $$(grep -m1 FAIL $$planted/first_half.log)"; fi; \
	for plant in no_twin read_rows; do \
	  if RAM=$$planted/$$plant.sv OUT=$$planted/$$plant sh $(ROOT)/tb/calib/engine_ram_check.sh > $$planted/$$plant.log 2>&1 \
	    || ! grep -q "^FAIL engine_ram_tb" $$planted/$$plant.log; then \
	    echo "FAIL calib-netlist-planted: $$plant not caught"; status=1; \
	  else echo "plant $$plant caught: $$(grep -m1 '^FAIL' $$planted/$$plant.log)"; fi; \
	done; \
	exit $$status

# The same cases on the four-engine build, each on the engine of its name through
# tb/calib/engine_lane.sv, so that the shared RAM with its twin initialization and the
# engine number in the row meet the model's tables. The last run upsets the RAM rows
# of engine 2.
.PHONY: calib-four calib-four-planted

FOUR_BUILD   := $(CALIB_BUILD)/four
FOUR_SOURCES  = $(ROOT)/rtl/common/bergamot_pkg.sv $(ROOT)/rtl/common/secded.sv $(ROOT)/rtl/common/block_ram.sv \
                $(ROOT)/rtl/calib/stream_select.sv $(ROOT)/rtl/calib/engine_ram.sv $(1) \
                $(ROOT)/tb/calib/engine_lane.sv $(ROOT)/tb/calib/density_engine_tb.sv
FOUR_RUNS    := $(foreach name,$(CASE_NAMES),$(name):$(word 2,$(case_$(name))):) typical_engine0:2:+upsets=2000

# four_bench OBJECT, ENGINE SOURCE
define four_bench
	@mkdir -p $(dir $(1))
	verilator $(VERILATOR_FLAGS) --top-module density_engine_tb -Mdir $(dir $(1)) -o density_engine_tb \
	  $(call FOUR_SOURCES,$(2)) > $(dir $(1))build.log 2>&1 || \
	  { tail -30 $(dir $(1))build.log; echo "FAIL calib-four: build"; exit 1; }
endef

calib-four: calib-cases
	$(call four_bench,$(FOUR_BUILD)/obj/density_engine_tb,$(ENGINE))
	@status=0; for run in $(FOUR_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; engine=$${rest%%:*}; extra=$${rest#*:}; \
	  log=$(FOUR_BUILD)/run_$${name}_engine$$engine.log; \
	  $(FOUR_BUILD)/obj/density_engine_tb +stream=$(CASES)/$$name.stream +expect=$(CASES)/$$name.expect \
	    +engine=$$engine +verilator+seed+1 $$extra > $$log 2>&1; \
	  code=$$?; \
	  echo "$$name on engine $$engine of four$${extra:+, $$extra}:"; \
	  grep -E "^(PASS|FAIL|ERROR|density_engine_tb)" $$log | head -8; \
	  if [ $$code -ne 0 ] || grep -q "^FAIL" $$log || ! grep -q "^PASS density_engine_tb" $$log; then status=1; fi; \
	done; exit $$status

# The plant leaves the twin write out of the initialization, so the rows of engines 2
# and 3 start at zero, and the case on engine 2 must fail.
calib-four-planted: calib-cases
	@mkdir -p $(FOUR_BUILD)/planted
	sed 's/ram_twin       <= ENGINES > 1;/ram_twin       <= 1'"'"'b0;/' $(ENGINE) > $(FOUR_BUILD)/planted/no_twin.sv
	@if cmp -s $(ENGINE) $(FOUR_BUILD)/planted/no_twin.sv; then echo "FAIL calib-four-planted: no_twin did not apply"; exit 1; fi
	$(call four_bench,$(FOUR_BUILD)/planted/obj/density_engine_tb,$(FOUR_BUILD)/planted/no_twin.sv)
	@log=$(FOUR_BUILD)/planted/no_twin.log; \
	$(FOUR_BUILD)/planted/obj/density_engine_tb +stream=$(CASES)/slow_engine2.stream +expect=$(CASES)/slow_engine2.expect \
	  +engine=2 +verilator+seed+1 > $$log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -q "^FAIL" $$log; then \
	  echo "plant no_twin caught: $$(grep -m1 '^ERROR' $$log)"; \
	else echo "FAIL calib-four-planted: no_twin not caught"; exit 1; fi

# Smoke test of the synthesized netlist against the RTL on the pins, make gate-smoke

GATE_MK     := $(abspath $(lastword $(MAKEFILE_LIST)))
GATE_TB     := $(patsubst %/,%,$(dir $(GATE_MK)))
GATE_ROOT   := $(abspath $(GATE_TB)/../..)
GATE_BUILD  ?= $(GATE_ROOT)/build/gate
GATE_DESIGN ?= $(GATE_ROOT)
# the netlist of make synth
GATE_JSON   ?= $(GATE_DESIGN)/build/flow/bergamot.json
GATE_JOBS   ?= 2
# wall-clock limit of each simulation, seconds
GATE_TIMEOUT ?= 3600

# The Yosys cell library is read where Yosys installed it, as a library, so that
# our block RAM model takes the place of its DP16KD blackbox. Verilator warns
# about the duplicate (MODDUP) and keeps our model.
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5

GATE_MODELS := $(addprefix $(GATE_DESIGN)/tb/models/,pll_sim.sv ecp5_ddr_sim.sv sdram_model.sv)
GATE_BENCH  := $(GATE_DESIGN)/rtl/common/bergamot_pkg.sv $(GATE_TB)/gate_bench.sv
GATE_LIBRARY := $(GATE_BUILD)/model/libbergamot_front.a

GATE_VERILATOR := verilator --binary --timing -j $(GATE_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module gate_bench \
  -CFLAGS "-O1" -LDFLAGS "$(GATE_LIBRARY)"

.PHONY: gate-smoke gate-netlist FORCE_GATE_MODEL

$(GATE_LIBRARY): FORCE_GATE_MODEL
	$(MAKE) --no-print-directory -C $(GATE_DESIGN) -f model/front.mk FRONT_BUILD=$(GATE_BUILD)/model $@

FORCE_GATE_MODEL:

# The delay lines' first flop rank is replaced by the line model in the netlist
gate-netlist: $(GATE_BUILD)/gate.v

$(GATE_JSON):
	@echo "FAIL gate-smoke: no netlist $@, run make synth"; exit 1

$(GATE_BUILD)/gate.v: $(GATE_JSON) $(GATE_ROOT)/scripts/gate_netlist.py
	@mkdir -p $(GATE_BUILD)
	python3 $(GATE_ROOT)/scripts/gate_netlist.py $(GATE_JSON) $(GATE_BUILD)/gate.json --channels 32
	yosys -q -p "read_json $(GATE_BUILD)/gate.json" -p "write_verilog -noattr $@"

$(GATE_BUILD)/rtl/gate_bench: $(addprefix $(GATE_DESIGN)/,$(shell cat $(GATE_DESIGN)/flow/rtl.f)) \
    $(GATE_MODELS) $(GATE_BENCH) $(GATE_LIBRARY)
	@mkdir -p $(dir $@)
	$(GATE_VERILATOR) -DBERGAMOT_SIM_LINE -Mdir $(dir $@) -o gate_bench \
	  $(GATE_MODELS) $(addprefix $(GATE_DESIGN)/,$(shell cat $(GATE_DESIGN)/flow/rtl.f)) $(GATE_BENCH) \
	  > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)

# The netlist makes about 240 MB of C++. Verilator would otherwise join it into
# one file per build job, and one compiler run on such a file is slow and uses a
# single core, so the files are compiled one by one.
$(GATE_BUILD)/netlist/gate_bench: $(GATE_BUILD)/gate.v $(GATE_TB)/gate_cells.sv $(GATE_TB)/ecp5_ram_sim.sv $(GATE_MODELS) $(GATE_BENCH) $(GATE_LIBRARY)
	@mkdir -p $(dir $@)
	/usr/bin/time -v -o $(dir $@)build.time $(GATE_VERILATOR) --output-groups 0 -I$(ECP5_CELLS) -Mdir $(dir $@) -o gate_bench \
	  $(GATE_MODELS) $(GATE_TB)/gate_cells.sv $(GATE_TB)/ecp5_ram_sim.sv $(GATE_BUILD)/gate.v $(GATE_BENCH) -v $(ECP5_CELLS)/cells_sim.v \
	  > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)

# Both runs write a transcript of the pins. Each line carries its time, and the
# transcripts are sorted before they are compared because the order of the
# processes within one time step is free. The first microsecond is left out,
# because the RTL's flops start at zero and the netlist's at their
# configuration values, so the pins may differ until the resets are asserted.
GATE_COMPARE_FROM_PS ?= 1000000

gate-smoke: $(GATE_BUILD)/netlist/gate_bench $(GATE_BUILD)/rtl/gate_bench
	@for side in rtl netlist; do \
	  echo "gate-smoke: $$side run, log in $(GATE_BUILD)/$$side/run.log"; \
	  rm -f $(GATE_BUILD)/$$side/transcript.txt; \
	  status=0; ( cd $(GATE_BUILD)/$$side && /usr/bin/time -v -o run.time timeout $(GATE_TIMEOUT) ./gate_bench \
	    +transcript=transcript.txt > run.log 2>&1 ) || status=$$?; \
	  grep "^gate_bench" $(GATE_BUILD)/$$side/run.log || true; \
	  grep -E "Elapsed|Maximum resident" $(GATE_BUILD)/$$side/run.time || true; \
	  if [ $$status -ne 0 ]; then tail -20 $(GATE_BUILD)/$$side/run.log; \
	    echo "FAIL gate-smoke: $$side run ended with status $$status"; exit 1; fi; \
	  grep -q "^end " $(GATE_BUILD)/$$side/transcript.txt || { echo "FAIL gate-smoke: $$side transcript incomplete"; exit 1; }; \
	  awk '$$1 == "end" || $$1 >= $(GATE_COMPARE_FROM_PS)' $(GATE_BUILD)/$$side/transcript.txt \
	    | LC_ALL=C sort -k1,1n -k2 > $(GATE_BUILD)/$$side/transcript.sorted; \
	done
	@if ! grep -q "^end [0-9]* commands [1-9][0-9]* writes" $(GATE_BUILD)/rtl/transcript.txt; then \
	  echo "FAIL gate-smoke: the RTL run wrote nothing to the SDRAM, so the data path was not compared"; exit 1; fi
	@if cmp -s $(GATE_BUILD)/rtl/transcript.sorted $(GATE_BUILD)/netlist/transcript.sorted; then \
	  echo "PASS gate-smoke: $$(wc -l < $(GATE_BUILD)/rtl/transcript.sorted) transcript lines identical"; \
	else \
	  diff $(GATE_BUILD)/rtl/transcript.sorted $(GATE_BUILD)/netlist/transcript.sorted | head -20; \
	  echo "FAIL gate-smoke: $$(diff $(GATE_BUILD)/rtl/transcript.sorted $(GATE_BUILD)/netlist/transcript.sorted | grep -c '^[<>]') lines differ"; \
	  exit 1; \
	fi

# Four-state power-up run of bergamot_top in Icarus, make xcheck

XCHECK_MK    := $(abspath $(lastword $(MAKEFILE_LIST)))
XCHECK_TB    := $(patsubst %/,%,$(dir $(XCHECK_MK)))
XCHECK_ROOT  := $(abspath $(XCHECK_TB)/../..)
XCHECK_BUILD ?= $(XCHECK_ROOT)/build/xcheck
# the design may come from another tree, such as a copy with a planted fault
XCHECK_DESIGN ?= $(XCHECK_ROOT)
# Icarus takes about 0.4 s per simulated microsecond and channel, so the run
# uses the smallest channel count that the top elaborates
XCHECK_CHANNELS ?= 2
XCHECK_PHY_RESET_CYCLES ?= 2000
# check time after the last domain release, microseconds
XCHECK_TIME ?= 20
# wall-clock limit of the Icarus build and run together, seconds
XCHECK_TIMEOUT ?= 120
# wall-clock limit of the Yosys elaboration, seconds
XCHECK_ELABORATION_TIMEOUT ?= 600

# Icarus 13 cannot compile several SystemVerilog constructs of the RTL, so Yosys
# reads the design with read_slang as synthesis does and writes it as plain
# Verilog, processes lowered to flops and multiplexers but nothing mapped to the
# device. Bitwise multiplexers become gates, because Icarus has no model of that
# Yosys cell. The blackbox primitives stay instances and are replaced by the
# PLL, DDR and block RAM models and by the four-state cells of the delay line.
XCHECK_NETLIST := $(XCHECK_BUILD)/bergamot_elaborated.v
XCHECK_SOURCES := $(XCHECK_NETLIST) \
  $(addprefix $(XCHECK_DESIGN)/,tb/models/pll_sim.sv tb/models/ecp5_ddr_sim.sv tb/models/sdram_model.sv) \
  $(XCHECK_TB)/ecp5_ram_sim.sv $(XCHECK_TB)/xcheck_cells.sv $(XCHECK_TB)/xcheck_tb.sv

# Icarus notes that it ignores unique and that some always_comb processes wake on
# every bit of a vector. Neither changes the result, so both are left out of the
# listing.
XCHECK_NOTES := -e "unique0 qualities" -e "constant selects in always_" -e "warning:" -e "^\s*:"

.PHONY: xcheck xcheck-elaborate

xcheck-elaborate:
	@mkdir -p $(XCHECK_BUILD)
	rm -f $(XCHECK_NETLIST)
	cd $(XCHECK_DESIGN) && timeout $(XCHECK_ELABORATION_TIMEOUT) yosys -q -l $(XCHECK_BUILD)/elaborate.log \
	  -p "read_slang -f flow/primitives.f -f flow/rtl.f --top bergamot_top --best-effort-hierarchy \
	      -G CHANNELS=$(XCHECK_CHANNELS) -G PHY_RESET_CYCLES=$(XCHECK_PHY_RESET_CYCLES)" \
	  -p "bwmuxmap" -p "write_verilog -noattr $(XCHECK_NETLIST)" \
	  || { echo "FAIL xcheck: Yosys elaboration failed, log in $(XCHECK_BUILD)/elaborate.log"; exit 1; }

xcheck: xcheck-elaborate
	@echo "xcheck: $(XCHECK_CHANNELS) channels, logs in $(XCHECK_BUILD)"
	@start=$$(date +%s); status=0; \
	timeout $(XCHECK_TIMEOUT) iverilog -g2012 -s xcheck_tb -o $(XCHECK_BUILD)/xcheck.vvp \
	  -Pxcheck_tb.CHANNELS=$(XCHECK_CHANNELS) -Pxcheck_tb.CHECK_TIME=$(XCHECK_TIME) \
	  $(XCHECK_SOURCES) > $(XCHECK_BUILD)/build.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  grep -v $(XCHECK_NOTES) $(XCHECK_BUILD)/build.log | head -60; \
	  if [ $$status -eq 124 ]; then echo "xcheck: build time-out"; fi; \
	  echo "FAIL xcheck: Icarus build failed (status $$status)"; exit 1; \
	fi; \
	left=$$(( $(XCHECK_TIMEOUT) - $$(date +%s) + start )); \
	if [ $$left -lt 1 ]; then left=1; fi; \
	cd $(XCHECK_BUILD) && timeout $$left vvp -n $(XCHECK_BUILD)/xcheck.vvp \
	  > $(XCHECK_BUILD)/run.log 2>&1 || status=$$?; \
	grep -e "^xcheck" -e "^XCHECK" -e "^PASS" -e "^FAIL" -e "FATAL" -e "^sdram_model" $(XCHECK_BUILD)/run.log; \
	if [ $$status -eq 124 ]; then echo "FAIL xcheck: time-out after $(XCHECK_TIMEOUT) s"; exit 1; fi; \
	echo "xcheck: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "FAIL xcheck: simulation ended with status $$status"; exit 1; fi; \
	grep -q "^PASS xcheck_tb" $(XCHECK_BUILD)/run.log || { echo "FAIL xcheck"; exit 1; }

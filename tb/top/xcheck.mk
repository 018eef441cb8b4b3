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
# check time after the last domain release, microseconds
XCHECK_TIME ?= 20
# wall-clock limit of build and run together, seconds
XCHECK_TIMEOUT ?= 120

# The blackbox primitives of the synthesis flow are replaced by the PLL and DDR
# models and by the four-state cells of the delay line.
XCHECK_PRIMITIVES := $(shell cat $(XCHECK_DESIGN)/flow/primitives.f)
XCHECK_SOURCES := \
  $(addprefix $(XCHECK_DESIGN)/,$(filter-out $(XCHECK_PRIMITIVES),$(shell cat $(XCHECK_DESIGN)/flow/rtl.f)) \
    tb/models/pll_sim.sv tb/models/ecp5_ddr_sim.sv tb/models/sdram_model.sv) \
  $(XCHECK_TB)/xcheck_cells.sv $(XCHECK_TB)/xcheck_tb.sv

# Icarus notes that it ignores unique and that some always_comb processes wake on
# every bit of a vector. Neither changes the result, so both are left out of the
# listing.
XCHECK_NOTES := -e "unique0 qualities" -e "constant selects in always_" -e "warning:" -e "^\s*:"

.PHONY: xcheck

xcheck:
	@mkdir -p $(XCHECK_BUILD)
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

# bergamot-tdc build and test

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
FLOW   := build/flow
TOP    := build/top

RTL_FILES       := $(shell cat flow/rtl.f)
PRIMITIVE_FILES := $(shell cat flow/primitives.f)
LPF             := constraints/top.lpf constraints/pins.lpf
NEXTPNR_DEVICE  := --85k --package CABGA554 --speed 8 $(addprefix --lpf ,$(LPF))
PRE_PLACE       := constraints/lines_place.py
SEED            := $(shell cat flow/seed)
RELEASE_SEEDS   := $(SEED) $(filter-out $(SEED),1 2 3 4)

.PHONY: all test lint synth synth-units control-sets carry-check pack budget pnr release model crossings crossings-list planted scripts-check pins-check \
        protection protection-placed \
        regmap-check unit-tests top-tests model-tests clean FORCE

all: test

# Stamps hold a hash of their inputs' content and change only when it does
$(FLOW)/%.inputs: FORCE
	@mkdir -p $(FLOW)
	@$(PYTHON) scripts/content_stamp.py $@ $(STAMP_$*)

STAMP_synth := flow/synth.ys flow/carry_map.v scripts/open_carry_ends.py flow/rtl.f flow/primitives.f \
               $(RTL_FILES) $(PRIMITIVE_FILES) --version yosys
STAMP_pack  := $(FLOW)/bergamot.json $(LPF) --version nextpnr-ecp5
STAMP_pnr   := $(FLOW)/bergamot.json $(LPF) $(PRE_PLACE) flow/seed --version nextpnr-ecp5

# Lint
lint:
	verilator --lint-only -Wall --top-module bergamot_top $(PRIMITIVE_FILES) $(RTL_FILES)
	@echo "lint: clean"

# Synthesis
synth: $(FLOW)/bergamot.json

$(FLOW)/bergamot.json: $(FLOW)/synth.inputs
	yosys -q -l $(FLOW)/synth.log -s flow/synth.ys
	$(PYTHON) scripts/check_compares.py $(FLOW)/compares.json
	$(PYTHON) scripts/open_carry_ends.py $(FLOW)/synth.json $@
	@grep -A40 "=== bergamot_top ===" $(FLOW)/stat.txt | grep -E "LUT4|TRELLIS_FF|DPR16X4|DP16KD|MULT18|EHXPLLL|CCU2C|cells" || true

# The same synthesis with the hierarchy kept, for the resource split per unit
synth-units: $(FLOW)/units/stat.txt

$(FLOW)/units/stat.txt: $(FLOW)/synth.inputs flow/synth_units.ys
	@mkdir -p $(FLOW)/units
	yosys -q -l $(FLOW)/units/synth.log -s flow/synth_units.ys

# Flop control sets. A set of fewer than eight flops still takes a whole logic
# tile's clock and LSR, so such sets may hold at most 2% of the 10,455 tiles.
CONTROL_SET_TILES := 209

control-sets: $(FLOW)/bergamot.json
	$(PYTHON) scripts/control_sets.py $(FLOW)/bergamot.json --max-small-tiles $(CONTROL_SET_TILES)

# The carry map and the opened carry ends against the RTL of a test module
carry-check:
	$(PYTHON) scripts/check_carry_map.py --work $(FLOW)/carry_check

# Packing only, no placement
pack: $(FLOW)/pack.done

$(FLOW)/pack.done: $(FLOW)/pack.inputs
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(FLOW)/bergamot.json --pack-only -q -l $(FLOW)/pack.log
	@grep -E "ERROR|Warning" $(FLOW)/pack.log || true
	$(PYTHON) scripts/check_timing.py --utilization $(FLOW)/pack.log
	touch $@

# Resource budget of doc/specification.rst, per part and for the whole design.
# Parts still to be built keep the rest of their budget aside.
UNBUILT_PARTS := --unbuilt "control, registers, supervisors"

budget: $(FLOW)/pack.done
	$(PYTHON) scripts/unit_split.py $(FLOW)/bergamot.json --check --pack-log $(FLOW)/pack.log $(UNBUILT_PARTS)

$(FLOW)/pack.inputs $(FLOW)/pnr.inputs: $(FLOW)/bergamot.json

# Place and route on the committed seed, bitstream and timing check
pnr: $(FLOW)/pnr.done

$(FLOW)/pnr.done: $(FLOW)/pnr.inputs
	rm -f $(FLOW)/report.json $(FLOW)/routed.json $(FLOW)/routed.sdf $(FLOW)/bergamot.config
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(FLOW)/bergamot.json \
	  --pre-place $(PRE_PLACE) --placer static --seed $(SEED) \
	  --report $(FLOW)/report.json --write $(FLOW)/routed.json --sdf $(FLOW)/routed.sdf \
	  --textcfg $(FLOW)/bergamot.config -q -l $(FLOW)/pnr.log; echo $$? > $(FLOW)/pnr.rc
	ecppack $(FLOW)/bergamot.config $(FLOW)/bergamot.bit
	$(PYTHON) scripts/check_timing.py $(FLOW)/report.json $(FLOW)/pnr.log \
	  --expect clk_tdc --expect clk_evt --expect clk_reg --expect clk_tx --expect rgmii_rxc \
	  --clocks doc/specification.rst
	test "$$(cat $(FLOW)/pnr.rc)" = 0
	touch $@

# Clock crossings: the list from the netlist, the bounds from the routed delays
CROSSING_INPUTS := --lpf constraints/top.lpf --input hit_p=async --input trigger_p=async \
  --input rgmii_rx_ctl=rgmii_rxc --input rgmii_rxd=rgmii_rxc --input rgmii_rxc=rgmii_rxc \
  --input sdram_dq=evt --input phy_mdio=reg

crossings-list: $(FLOW)/bergamot.json
	$(PYTHON) scripts/check_crossings.py list $(FLOW)/bergamot.json $(CROSSING_INPUTS) --check doc/crossings.rst

crossings: $(FLOW)/pnr.done
	$(PYTHON) scripts/check_crossings.py bound $(FLOW)/routed.json --sdf $(FLOW)/routed.sdf \
	  --report $(FLOW)/report.json $(CROSSING_INPUTS)

# Protected registers: three flops for every bit in the netlist, and after
# make pnr three copies at least PROTECTION_DISTANCE tiles apart
PROTECTION_DISTANCE := 2

protection: $(FLOW)/bergamot.json
	$(PYTHON) scripts/check_protection.py netlist $(FLOW)/synth.json --listing $(FLOW)/protected_flops.txt

protection-placed:
	$(PYTHON) scripts/check_protection.py placed $(FLOW)/routed.json --netlist $(FLOW)/bergamot.json \
	  --min-distance $(PROTECTION_DISTANCE)

# Planted faults in copies of the tree
planted:
	$(PYTHON) scripts/plant_faults.py run

# Full-size runs outside CI: the committed seed and three others side by side.
# nextpnr places and routes on one core, so the four seeds run together.
# A seed whose router has not converged after four hours is stopped (pnr.rc 124).
# A seed that misses timing still writes its configuration, which is packed, and
# release_report.py judges the timing of every seed.
RELEASE_TIMEOUT := 4h

release: $(FLOW)/bergamot.json
	$(MAKE) -j 4 $(addprefix $(FLOW)/release/seed_,$(addsuffix /done,$(RELEASE_SEEDS)))
	$(PYTHON) scripts/release_report.py $(FLOW)/release $(RELEASE_SEEDS)

$(FLOW)/release/seed_%/done: $(FLOW)/bergamot.json
	@mkdir -p $(dir $@)
	status=0; timeout $(RELEASE_TIMEOUT) nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(FLOW)/bergamot.json --pre-place $(PRE_PLACE) \
	  --placer static --seed $* \
	  --report $(dir $@)report.json --write $(dir $@)routed.json --sdf $(dir $@)routed.sdf \
	  --textcfg $(dir $@)bergamot.config -q -l $(dir $@)pnr.log || status=$$?; echo $$status > $(dir $@)pnr.rc
	ecppack $(dir $@)bergamot.config $(dir $@)bergamot.bit
	touch $@

# Murphi models, outside CI
model:
	$(MAKE) -C formal

# Flow scripts on good and planted-bad inputs
scripts-check:
	$(PYTHON) scripts/selftest.py

pins-check:
	@mkdir -p $(FLOW)/pins
	$(PYTHON) scripts/pin_plan.py --output $(FLOW)/pins
	cmp constraints/pins.lpf $(FLOW)/pins/pins.lpf
	cmp constraints/top.lpf $(FLOW)/pins/top.lpf
	$(PYTHON) scripts/check_timing.py --constraints constraints/top.lpf --clocks doc/specification.rst

regmap-check:
	$(PYTHON) scripts/regmap.py --check

# Reference model tests, from the model's own make fragments
MODEL_TESTS :=
ifneq ($(wildcard model/front.mk),)
include model/front.mk
MODEL_TESTS += front-selftest
endif
ifneq ($(wildcard model/backend.mk),)
include model/backend.mk
MODEL_TESTS += backend-selftest
endif

model-tests: $(MODEL_TESTS)

# Unit testbenches: every tb/<unit> folder with a Makefile, run by its test target
UNIT_DIRS := $(patsubst %/Makefile,%,$(filter-out tb/top/Makefile,$(wildcard tb/*/Makefile)))
UNIT_SKIPPED := $(filter-out $(UNIT_DIRS) tb/top tb/models,$(patsubst %/,%,$(wildcard tb/*/)))

unit-tests:
	@for dir in $(UNIT_SKIPPED); do echo "unit-tests: $$dir has no Makefile, not run"; done
	@status=0; for dir in $(UNIT_DIRS); do echo "unit-tests: $$dir"; \
	  $(MAKE) -C $$dir test || { echo "unit-tests: $$dir FAILED"; status=1; }; \
	done; exit $$status

top-tests:
	$(MAKE) -C tb/top test

# The test command of the README
test:
	$(PYTHON) scripts/run_tests.py

clean:
	rm -rf $(FLOW) $(TOP)

FORCE:

# Out-of-context timing of the MAC and the readout sender, under build/net/ooc,
# of the whole block (make -f ooc.mk net-top), and its size (make -f ooc.mk
# area and flow-area), under build/net/area
ROOT  := $(abspath ../..)
OUT   := $(ROOT)/build/net/ooc
RTL   := $(ROOT)/rtl
NET_RTL := $(RTL)/front/ecp5_cells.sv $(RTL)/common/reset_sync.sv $(RTL)/common/sync_bits.sv $(RTL)/common/secded.sv $(RTL)/common/block_ram.sv \
           $(RTL)/net/net_pkg.sv $(filter-out $(RTL)/net/net_pkg.sv,$(wildcard $(RTL)/net/*.sv))

# both runs report even when the first misses its clock, and make still fails
MAKEFLAGS += --keep-going

.PHONY: all
all: $(OUT)/ooc_mac_top.report $(OUT)/readout_sender.report

$(OUT)/ooc_mac_top.json: ooc_mac_top.sv $(NET_RTL)
	mkdir -p $(OUT)
	yosys -l $(OUT)/ooc_mac_top.synth.log -p "read_verilog -lib -specify +/ecp5/cells_bb.v; \
	  read_slang --unroll-limit=200000 $(NET_RTL) ooc_mac_top.sv --top ooc_mac_top; \
	  synth_ecp5 -top ooc_mac_top -json $@" > /dev/null

$(OUT)/readout_sender.json: $(NET_RTL)
	mkdir -p $(OUT)
	yosys -l $(OUT)/readout_sender.synth.log -p "read_slang --unroll-limit=200000 $(NET_RTL) --top readout_sender; \
	  synth_ecp5 -top readout_sender -json $@" > /dev/null

$(OUT)/ooc_mac_top.report: $(OUT)/ooc_mac_top.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --freq 166 --json $< --report $@ --log $(OUT)/ooc_mac_top.pnr.log

$(OUT)/readout_sender.report: $(OUT)/readout_sender.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --freq 120 --json $< --report $@ --log $(OUT)/readout_sender.pnr.log

# The whole block with flops in place of the DDR cells, which cannot be placed
# without their pads out of context. Every clock is timed a third above its own.
# Synthesis takes the steps of flow/synth.ys, so the triplicated copies stay
# apart and their votes are timed as in the chip.
.PHONY: net-top
net-top: $(OUT)/net_top.report

$(OUT)/net_top.json: ooc_ddr_stub.sv net_flow.ys $(NET_RTL) $(ROOT)/flow/carry_map.v $(ROOT)/scripts/open_carry_ends.py
	mkdir -p $(OUT)
	yosys -l $(OUT)/net_top.synth.log -p "read_slang --unroll-limit=200000 $(NET_RTL) ooc_ddr_stub.sv --top net_top; \
	  script net_flow.ys; write_json $(OUT)/net_top_synth.json" > /dev/null
	python3 $(ROOT)/scripts/open_carry_ends.py $(OUT)/net_top_synth.json $@

$(OUT)/net_top.report: $(OUT)/net_top.json ooc_clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --pre-pack ooc_clocks.py --json $< --report $@ --log $(OUT)/net_top.pnr.log

# Size of net_top, flat as it is built into the design, and per module with
# the hierarchy kept. Keeping the hierarchy stops optimization across module
# boundaries, so the per-module figures add up to more than the flat total.
# Both use -nowidelut like the whole-design flow.
AREA := $(ROOT)/build/net/area

.PHONY: area
area: $(AREA)/flat.log $(AREA)/hierarchy.log

$(AREA)/flat.log: $(NET_RTL)
	mkdir -p $(AREA)
	yosys -l $@.tmp -p "read_verilog -lib -specify +/ecp5/cells_bb.v; \
	  read_slang --unroll-limit=200000 $(NET_RTL) --top net_top; \
	  synth_ecp5 -nowidelut -top net_top; stat" > /dev/null
	mv $@.tmp $@

$(AREA)/hierarchy.log: $(NET_RTL)
	mkdir -p $(AREA)
	yosys -l $@.tmp -p "read_verilog -lib -specify +/ecp5/cells_bb.v; \
	  read_slang --keep-hierarchy --unroll-limit=200000 $(NET_RTL) --top net_top; \
	  hierarchy -top net_top; synth_ecp5 -nowidelut -noflatten -top net_top; stat" > /dev/null
	mv $@.tmp $@

# Logic cells and flops of net_top by instance, synthesized with the steps of
# flow/synth.ys (keep on the copies, our carry map, opened carry ends) and
# counted as scripts/unit_split.py counts the network's budget
.PHONY: flow-area
flow-area: $(AREA)/flow.json
	python3 area_split.py $<

$(AREA)/flow.json: $(NET_RTL) net_flow.ys $(ROOT)/flow/carry_map.v $(ROOT)/scripts/open_carry_ends.py
	mkdir -p $(AREA)
	yosys -q -l $(AREA)/flow.log -p "read_verilog -lib -specify +/ecp5/cells_bb.v; \
	  read_slang --unroll-limit=200000 $(NET_RTL) --top net_top; script net_flow.ys; \
	  write_json $(AREA)/flow_synth.json"
	python3 $(ROOT)/scripts/open_carry_ends.py $(AREA)/flow_synth.json $@

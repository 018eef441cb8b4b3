# Upset injection in the system and top benches: make faults, faults-short, faults-planted

FAULT_MK    := $(abspath $(lastword $(MAKEFILE_LIST)))
FAULT_TB    := $(patsubst %/,%,$(dir $(FAULT_MK)))
FAULT_ROOT  := $(abspath $(FAULT_TB)/../..)
FAULT_BUILD ?= $(FAULT_ROOT)/build/faults
# injections run side by side, each a forked copy of the bench
FAULT_JOBS  ?= 8
FAULT_BUILD_JOBS ?= 2

ifndef SYSTEM_MK
include $(FAULT_TB)/system.mk
endif
ifndef TOP_MK
include $(FAULT_TB)/top.mk
endif

FAULT_HEADERS   := $(addprefix $(FAULT_TB)/,fault_campaign.h fault_probes.h)
FAULT_PROTECTED := $(wildcard $(FAULT_ROOT)/flow/protected.txt)
# the builder's read pointer, unprotected, flipped by faults-planted only
FAULT_PLANTED   := --planted event_builder:read_address

# shim headers under the bench's own names, so that its C++ side builds around the campaign
define fault_shim
	@mkdir -p $(1)
	printf '#pragma once\n#include "V$(3).h"\n#include "V$(3)__Syms.h"\n#include "fault_probes.h"\nusing V$(2) = fault::Model<V$(3), fault::$(4)>;\n' > $(1)/V$(2).h
	printf '#pragma once\n#include "V$(3)__Syms.h"\n' > $(1)/V$(2)__Syms.h
	printf '#pragma once\n#include "V$(3)___024root.h"\n' > $(1)/V$(2)___024root.h
	printf '#pragma once\n#include "V$(3)__Dpi.h"\n' > $(1)/V$(2)__Dpi.h
endef

# system_bench
FAULT_SYSTEM := $(FAULT_BUILD)/system

$(FAULT_SYSTEM)/sites.vlt: $(FAULT_TB)/fault_sites.py $(filter %.sv,$(EVT_RTL)) $(FAULT_PROTECTED)
	@mkdir -p $(dir $@)
	python3 $(FAULT_TB)/fault_sites.py $(if $(FAULT_PROTECTED),--protected $(FAULT_PROTECTED)) $(FAULT_PLANTED) \
	  --vlt $@ --kinds $(FAULT_SYSTEM)/kinds.txt $(filter %.sv,$(EVT_RTL))

$(FAULT_SYSTEM)/obj/bergamot_tb: $(EVT_RTL) $(SYSTEM_SOURCES) $(TB_HEADERS) $(FAULT_HEADERS) $(FAULT_SYSTEM)/sites.vlt \
                                 $(MODEL_LIBRARY) $(BACKEND_LIBRARY)
	@mkdir -p $(dir $@)
	$(call fault_shim,$(FAULT_SYSTEM)/shim,system_bench,fault_system,SystemProbe)
	$(subst -j $(SYSTEM_JOBS),-j $(FAULT_BUILD_JOBS),$(SYSTEM_VERILATOR)) --prefix Vfault_system \
	  -CFLAGS "-DTB_SYSTEM -I$(FAULT_SYSTEM)/shim" -LDFLAGS "$(BACKEND_LIBRARY)" \
	  --top-module system_bench -Mdir $(dir $@) -o bergamot_tb \
	  $(EVT_RTL) $(FAULT_SYSTEM)/sites.vlt $(SYSTEM_SOURCES) > $(dir $@)build.log 2>&1 \
	  || (tail -40 $(dir $@)build.log; exit 1)

# bergamot_top, for the register, link and ring state
FAULT_TOP := $(FAULT_BUILD)/top

$(FAULT_TOP)/sites.vlt: $(FAULT_TB)/fault_sites.py $(filter %.sv,$(TOP_RTL)) $(FAULT_PROTECTED)
	@mkdir -p $(dir $@)
	python3 $(FAULT_TB)/fault_sites.py $(if $(FAULT_PROTECTED),--protected $(FAULT_PROTECTED)) \
	  --vlt $@ --kinds $(FAULT_TOP)/kinds.txt $(filter-out %/tb/models/%,$(filter %.sv,$(TOP_RTL)))

$(FAULT_TOP)/obj/top_bench: $(TOP_RTL) $(TOP_SOURCES) $(TOP_HEADERS) $(FAULT_HEADERS) $(FAULT_TOP)/sites.vlt \
                            $(FAULT_TB)/fault_top.vlt $(TOP_FRONT_LIBRARY) $(TOP_BACKEND_LIBRARY)
	@mkdir -p $(dir $@)
	$(call fault_shim,$(FAULT_TOP)/shim,top_bench,fault_top,TopProbe)
	verilator --cc --exe --build --timing -j $(FAULT_BUILD_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --assert --x-assign unique --x-initial unique --timescale 1ns/1ps -DBERGAMOT_SIM_LINE --prefix Vfault_top \
	  -CFLAGS "-std=c++17 -O1 -I$(FAULT_TOP)/shim -I$(TOP_DESIGN)/model/include -I$(TOP_TB) -I$(TOP_DESIGN)/tb/models" \
	  -LDFLAGS "$(TOP_BACKEND_LIBRARY) $(TOP_FRONT_LIBRARY)" \
	  --top-module top_bench -Mdir $(dir $@) -o top_bench \
	  $(TOP_RTL) $(FAULT_TOP)/sites.vlt $(FAULT_TB)/fault_top.vlt $(TOP_SOURCES) > $(dir $@)build.log 2>&1 \
	  || (tail -40 $(dir $@)build.log; exit 1)

FAULT_RUN := python3 $(FAULT_TB)/fault_campaign.py --build $(FAULT_BUILD) --jobs $(FAULT_JOBS) \
  --system $(FAULT_SYSTEM)/obj/bergamot_tb --system-kinds $(FAULT_SYSTEM)/kinds.txt \
  --system-case $(FAULT_ROOT)/tests/cases/faults/system_swap.case \
  --top $(FAULT_TOP)/obj/top_bench --top-kinds $(FAULT_TOP)/kinds.txt

.PHONY: faults faults-short faults-planted faults-build

faults-build:
	$(MAKE) --no-print-directory -f $(FAULT_MK) -j 2 $(FAULT_SYSTEM)/obj/bergamot_tb $(FAULT_TOP)/obj/top_bench

faults: faults-build
	$(FAULT_RUN) --form full

faults-short: faults-build
	$(FAULT_RUN) --form short

# system bench only: a flipped counter and a double upset in one voted register must both be caught
faults-planted:
	$(MAKE) --no-print-directory -f $(FAULT_MK) $(FAULT_SYSTEM)/obj/bergamot_tb
	$(FAULT_RUN) --form planted

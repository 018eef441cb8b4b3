# Reference model, back end

BACKEND_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BACKEND_BUILD ?= build/model_backend

BACKEND_CXX ?= g++
BACKEND_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wshadow -Wconversion -Wno-sign-conversion
BACKEND_INCLUDE := -I$(BACKEND_DIR)/include

BACKEND_SOURCES := $(BACKEND_DIR)/backend.cpp $(BACKEND_DIR)/backend_stream.cpp
BACKEND_OBJECTS := $(patsubst $(BACKEND_DIR)/%.cpp,$(BACKEND_BUILD)/obj/%.o,$(BACKEND_SOURCES))
BACKEND_LIBRARY := $(BACKEND_BUILD)/libbergamot_backend.a
BACKEND_SELFTEST := $(BACKEND_BUILD)/backend_selftest

.PHONY: backend backend-selftest
backend: $(BACKEND_LIBRARY) $(BACKEND_SELFTEST)

$(BACKEND_BUILD)/obj/%.o: $(BACKEND_DIR)/%.cpp $(BACKEND_DIR)/include/bergamot/backend.h
	@mkdir -p $(dir $@)
	$(BACKEND_CXX) $(BACKEND_CXXFLAGS) $(BACKEND_INCLUDE) -c $< -o $@

$(BACKEND_LIBRARY): $(BACKEND_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BACKEND_SELFTEST): $(BACKEND_DIR)/backend_selftest.cpp $(BACKEND_LIBRARY)
	$(BACKEND_CXX) $(BACKEND_CXXFLAGS) $(BACKEND_INCLUDE) $< $(BACKEND_LIBRARY) -o $@

backend-selftest: $(BACKEND_SELFTEST)
	$(BACKEND_SELFTEST)

# The self-test must fail on each planted fault: a CRC seed, a walk shift, a SECDED overall bit.
BACKEND_FAULTS := crc walk secded
backend_fault_crc := s/crc = ~crc;/crc = crc;/
backend_fault_walk := s/((tot \* tot) >> 10), 22)/((tot * tot) >> 10), 21)/
backend_fault_secded := s/if (overall == 0) {/if (overall == 1) {/

.PHONY: backend-faults
backend-faults: $(BACKEND_SELFTEST)
	@for fault in $(BACKEND_FAULTS); do \
	  case $$fault in crc) script='$(backend_fault_crc)';; walk) script='$(backend_fault_walk)';; secded) script='$(backend_fault_secded)';; esac; \
	  mkdir -p $(BACKEND_BUILD)/fault_$$fault; \
	  sed "$$script" $(BACKEND_DIR)/backend.cpp > $(BACKEND_BUILD)/fault_$$fault/backend.cpp; \
	  if cmp -s $(BACKEND_DIR)/backend.cpp $(BACKEND_BUILD)/fault_$$fault/backend.cpp; then \
	    echo "error: fault $$fault changed nothing"; exit 1; fi; \
	  $(BACKEND_CXX) $(BACKEND_CXXFLAGS) $(BACKEND_INCLUDE) -o $(BACKEND_BUILD)/fault_$$fault/selftest \
	    $(BACKEND_DIR)/backend_selftest.cpp $(BACKEND_BUILD)/fault_$$fault/backend.cpp $(BACKEND_DIR)/backend_stream.cpp || exit 1; \
	  if $(BACKEND_BUILD)/fault_$$fault/selftest > $(BACKEND_BUILD)/fault_$$fault/log; then \
	    echo "FAIL fault $$fault: self-test passed"; exit 1; fi; \
	  echo "CAUGHT $$fault: $$(grep -c '^FAIL' $(BACKEND_BUILD)/fault_$$fault/log) check(s) failed"; \
	done

# Reference model, front end and calibration

FRONT_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FRONT_BUILD ?= build/model

FRONT_CXX ?= g++
FRONT_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wshadow -Wconversion -Wno-sign-conversion
FRONT_INCLUDE := -I$(FRONT_DIR)/include

FRONT_SOURCES := $(wildcard $(FRONT_DIR)/src/*.cpp)
FRONT_OBJECTS := $(patsubst $(FRONT_DIR)/src/%.cpp,$(FRONT_BUILD)/obj/%.o,$(FRONT_SOURCES))
FRONT_LIBRARY := $(FRONT_BUILD)/libbergamot_front.a
FRONT_TOOL := $(FRONT_BUILD)/bergamot_model
FRONT_SELFTEST := $(FRONT_BUILD)/front_selftest

.PHONY: front front-selftest front-planted
front: $(FRONT_LIBRARY) $(FRONT_TOOL)

$(FRONT_BUILD)/obj/%.o: $(FRONT_DIR)/src/%.cpp $(wildcard $(FRONT_DIR)/include/bergamot/*.h) $(wildcard $(FRONT_DIR)/src/*.h)
	@mkdir -p $(dir $@)
	$(FRONT_CXX) $(FRONT_CXXFLAGS) $(FRONT_INCLUDE) -c $< -o $@

$(FRONT_LIBRARY): $(FRONT_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(FRONT_TOOL): $(FRONT_DIR)/tool/bergamot_model.cpp $(FRONT_LIBRARY)
	$(FRONT_CXX) $(FRONT_CXXFLAGS) $(FRONT_INCLUDE) $< $(FRONT_LIBRARY) -o $@

$(FRONT_SELFTEST): $(FRONT_DIR)/selftest/selftest.cpp $(FRONT_LIBRARY)
	$(FRONT_CXX) $(FRONT_CXXFLAGS) $(FRONT_INCLUDE) $< $(FRONT_LIBRARY) -o $@

front-selftest: $(FRONT_SELFTEST)
	$(FRONT_SELFTEST)

# Each plant is a one-line fault in a copy of the sources, and the self-test must fail on it.
FRONT_PLANTS := old_edge pairing_order table_centre short_span take_busy

front-planted:
	@set -e; for plant in $(FRONT_PLANTS); do \
	  dir=$(FRONT_BUILD)/planted/$$plant; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  cp -r $(FRONT_DIR)/src $(FRONT_DIR)/include $(FRONT_DIR)/selftest $$dir/; \
	  case $$plant in \
	    old_edge) file=frontend.cpp; sed -i 's/previous_rise_ + kOldEdgeTaps/previous_rise_ + kOldEdgeTaps + 100/' $$dir/src/$$file ;; \
	    pairing_order) file=frontend.cpp; sed -i 's/edges.rise_code > edges.fall_code/edges.rise_code < edges.fall_code/' $$dir/src/$$file ;; \
	    table_centre) file=engine.cpp; sed -i 's/2ull \* below + histogram\[c\]/2ull * below + 2 * histogram[c]/' $$dir/src/$$file ;; \
	    short_span) file=../include/bergamot/frontend.h; sed -i 's/kSpanLast = 10;/kSpanLast = 7;/' $$dir/src/$$file ;; \
	    take_busy) file=frontend.cpp; sed -i 's/(head_.empty() || last)/(head_.empty() || load)/' $$dir/src/$$file ;; \
	  esac; \
	  if cmp -s $(FRONT_DIR)/src/$$file $$dir/src/$$file; then echo "plant $$plant did not apply"; exit 1; fi; \
	  $(FRONT_CXX) $(FRONT_CXXFLAGS) -I$$dir/include $$dir/src/*.cpp $$dir/selftest/selftest.cpp -o $$dir/front_selftest; \
	  if $$dir/front_selftest > $$dir/selftest.log; then echo "plant $$plant not caught"; exit 1; fi; \
	  echo "plant $$plant caught: $$(grep -c '^FAIL' $$dir/selftest.log) checks failed"; \
	done

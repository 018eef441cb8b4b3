# Model tests, standalone: make -f tests/model/tests.mk model-tests

MODEL_TESTS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_TESTS_ROOT := $(patsubst %/tests/model,%,$(abspath $(MODEL_TESTS_DIR)))
MODEL_TESTS_BUILD ?= build/model_tests

MODEL_TESTS_CXX ?= g++
MODEL_TESTS_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wshadow
MODEL_TESTS_INCLUDE := -I$(MODEL_TESTS_ROOT)/model/include -I$(MODEL_TESTS_DIR)

MODEL_TESTS_FRONT := $(MODEL_TESTS_BUILD)/front/libbergamot_front.a
MODEL_TESTS_BACKEND := $(MODEL_TESTS_BUILD)/backend/libbergamot_backend.a
MODEL_TESTS_RUNNER := $(MODEL_TESTS_BUILD)/model_tests

MODEL_TESTS_SOURCES := runner.cpp spec.cpp bench.cpp calibration_test.cpp walk_test.cpp edges_test.cpp \
                       injection_test.cpp backend_test.cpp
MODEL_TESTS_LIBRARIES := $(MODEL_TESTS_FRONT)

# The back-end checks need the back-end model. Without it they are built as checks that
# fail, so a missing model never reads as a pass.
ifneq ($(wildcard $(MODEL_TESTS_ROOT)/model/include/bergamot/backend.h),)
MODEL_TESTS_LIBRARIES += $(MODEL_TESTS_BACKEND)
else
MODEL_TESTS_CXXFLAGS += -DMODEL_TESTS_NO_BACKEND
endif

.PHONY: model-tests model-tests-full model-tests-planted model-tests-build FORCE_MODEL_LIBRARIES

model-tests-build: $(MODEL_TESTS_RUNNER)

# the models' own make fragments decide when their libraries are stale
$(MODEL_TESTS_FRONT): FORCE_MODEL_LIBRARIES
	$(MAKE) --no-print-directory -C $(MODEL_TESTS_ROOT) -f model/front.mk \
	  FRONT_BUILD=$(abspath $(MODEL_TESTS_BUILD))/front $(abspath $@)

$(MODEL_TESTS_BACKEND): FORCE_MODEL_LIBRARIES
	$(MAKE) --no-print-directory -C $(MODEL_TESTS_ROOT) -f model/backend.mk \
	  BACKEND_BUILD=$(abspath $(MODEL_TESTS_BUILD))/backend $(abspath $@)

$(MODEL_TESTS_BUILD)/obj/%.o: $(MODEL_TESTS_DIR)/%.cpp $(wildcard $(MODEL_TESTS_DIR)/*.h) \
                              $(wildcard $(MODEL_TESTS_ROOT)/model/include/bergamot/*.h)
	@mkdir -p $(dir $@)
	$(MODEL_TESTS_CXX) $(MODEL_TESTS_CXXFLAGS) $(MODEL_TESTS_INCLUDE) -c $< -o $@

$(MODEL_TESTS_RUNNER): $(addprefix $(MODEL_TESTS_BUILD)/obj/,$(MODEL_TESTS_SOURCES:.cpp=.o)) $(MODEL_TESTS_LIBRARIES)
	$(MODEL_TESTS_CXX) $(MODEL_TESTS_CXXFLAGS) -o $@ $(filter %.o,$^) $(MODEL_TESTS_LIBRARIES)

model-tests: $(MODEL_TESTS_RUNNER)
	$(MODEL_TESTS_RUNNER)

# outside CI, every point of the temperature band
model-tests-full: $(MODEL_TESTS_RUNNER)
	$(MODEL_TESTS_RUNNER) --full

# Every planted variant must fail on its own verdict (exit status 1). A variant that
# passes, or that could not run (status 2), fails the target.
model-tests-planted: $(MODEL_TESTS_RUNNER)
	@status=0; for name in $$($(MODEL_TESTS_RUNNER) --list); do \
	  code=0; $(MODEL_TESTS_RUNNER) --planted $$name > $(MODEL_TESTS_BUILD)/planted_$$name.log || code=$$?; \
	  grep -E '^(PASS|FAIL) ' $(MODEL_TESTS_BUILD)/planted_$$name.log || true; \
	  if [ $$code -eq 1 ]; then echo "caught $$name"; \
	  else echo "MISSED $$name (exit status $$code)"; status=1; fi; \
	done; exit $$status

# Murphi models of the link and of the sender pipeline, and their planted faults

BUILD   ?= $(abspath ../build/formal)
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 2
LIMIT   ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --colour off
CFLAGS      = -O2 -mcx16

CONFIGS = stream_restart stream_reset registers
MODELS  = $(CONFIGS) sender_pipeline
FAULTS  = $(basename $(notdir $(wildcard faults/*.sed)))

# constants that each configuration overrides
stream_restart_SED = -e 's/^  REGISTER_PART: true;/  REGISTER_PART: false;/' \
                     -e 's/^  BOARD_RESETS: 1;/  BOARD_RESETS: 0;/'
stream_reset_SED   = -e 's/^  REGISTER_PART: true;/  REGISTER_PART: false;/' \
                     -e 's/^  DAQ_RESTARTS: 1;/  DAQ_RESTARTS: 0;/'
registers_SED      = -e 's/^  STREAM_PART: true;/  STREAM_PART: false;/'

.PHONY: model model-bugs clean tools
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.pass)

model-bugs: $(FAULTS:%=$(BUILD)/fault_%.caught)

tools:
	@command -v $(RUMUR) >/dev/null || { echo "error: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "error: $(CC) not found"; exit 1; }

# configurations
$(BUILD)/%.m: link.m Makefile | tools
	@mkdir -p $(BUILD)
	sed $($*_SED) link.m > $@
	@test $$(diff link.m $@ | grep -c '^>') -eq $(words $(filter -e,$($*_SED))) \
	  || { echo "error: configuration $* did not apply"; rm -f $@; exit 1; }

# the pipeline model has one configuration
$(BUILD)/sender_pipeline.m: sender_pipeline.m | tools
	@mkdir -p $(BUILD)
	cp sender_pipeline.m $@

# Named as targets so that make counts them as files to build when it
# matches the fault rule below, which it would otherwise skip.
$(MODELS:%=$(BUILD)/%.m):

# planted faults, each on top of the configuration named in its file
$(BUILD)/fault_%.m: faults/%.sed $(MODELS:%=$(BUILD)/%.m)
	sed -f $< $(BUILD)/$$(sed -n 's/^# config: //p' $<).m > $@
	@test $$(diff $(BUILD)/$$(sed -n 's/^# config: //p' $<).m $@ | grep -c '^>') -ge 1 \
	  || { echo "error: fault $* changed nothing"; rm -f $@; exit 1; }

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; echo "exit $$?" >> $(BUILD)/$*.log
	@grep -q '^exit 0$$' $(BUILD)/$*.log && grep -q 'No error found' $(BUILD)/$*.log \
	  || { echo "FAIL $*: see $(BUILD)/$*.log"; grep -A2 'error trace for' $(BUILD)/$*.log; exit 1; }
	@grep 'rules fired in' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/PASS $*: /'
	@touch $@

# a fault is caught only when the verifier stops on the property named in its file
$(BUILD)/fault_%.caught: $(BUILD)/fault_%.verifier faults/%.sed
	@rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/fault_$*.log 2>&1; echo "exit $$?" >> $(BUILD)/fault_$*.log
	@expect="$$(sed -n 's/^# expect: //p' faults/$*.sed)"; \
	 test -n "$$expect" || { echo "error: faults/$*.sed names no expected failure"; exit 1; }; \
	 if grep -q '^exit 124$$' $(BUILD)/fault_$*.log; then echo "FAIL fault $*: time-out"; exit 1; fi; \
	 grep -q '^exit 0$$' $(BUILD)/fault_$*.log && { echo "FAIL fault $*: not caught"; exit 1; }; \
	 grep -qF "$$expect" $(BUILD)/fault_$*.log \
	   || { echo "FAIL fault $*: stopped on something else"; grep -A2 'error trace for' $(BUILD)/fault_$*.log; exit 1; }; \
	 echo "CAUGHT $*: $$expect"
	@touch $@

clean:
	rm -rf $(BUILD)

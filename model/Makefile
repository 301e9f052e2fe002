# Murphi models of the link protocol, checked with rumur
BUILD ?= /var/cache/phobos_ll/build/model
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

MODELS := link_messages link_reset link_idle retry_pipeline
SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(MODELS): %: $(BUILD)/%.checked

$(BUILD)/%.m: $(SOURCE)/%.m
	mkdir -p $(BUILD)
	cp $< $@

# Resets and the return to idle are checked in other configurations of link_messages.m.
$(BUILD)/link_reset.m: $(SOURCE)/link_messages.m
	mkdir -p $(BUILD)
	sed 's/^  CONFIG: 0;/  CONFIG: 1;/' $< > $@
	grep -q "^  CONFIG: 1;" $@

$(BUILD)/link_idle.m: $(SOURCE)/link_messages.m
	mkdir -p $(BUILD)
	sed 's/^  CONFIG: 0;/  CONFIG: 2;/' $< > $@
	grep -q "^  CONFIG: 2;" $@

# The single-flit rule lets payload act as link-layer flits in error abort, so each of these
# variants must fail, and with its own error.
SINGLE_FLIT := single_flit_clear single_flit_init single_flit_start_retry
EXPECT_single_flit_clear := packet delivered that the far end never sent
EXPECT_single_flit_init := link cleared by a packet's payload
EXPECT_single_flit_start_retry := acknowledged pointer|pointers agree|tokens: |SEQ follows

.PHONY: single-flit

single-flit: $(SINGLE_FLIT:%=$(BUILD)/%.failed)

$(BUILD)/single_flit_clear.m: $(SOURCE)/link_messages.m
	mkdir -p $(BUILD)
	sed 's/^  SINGLE_FLIT: 0;/  SINGLE_FLIT: 1;/' $< > $@
	grep -q "^  SINGLE_FLIT: 1;" $@

$(BUILD)/single_flit_init.m: $(SOURCE)/link_messages.m
	mkdir -p $(BUILD)
	sed 's/^  SINGLE_FLIT: 0;/  SINGLE_FLIT: 2;/' $< > $@
	grep -q "^  SINGLE_FLIT: 2;" $@

$(BUILD)/single_flit_start_retry.m: $(SOURCE)/link_messages.m
	mkdir -p $(BUILD)
	sed 's/^  SINGLE_FLIT: 0;/  SINGLE_FLIT: 3;/' $< > $@
	grep -q "^  SINGLE_FLIT: 3;" $@

$(BUILD)/%.failed: $(BUILD)/%.m
	rm -f $@
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $(BUILD)/$*.c $<
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	! timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1
	grep -q "error(s) found" $(BUILD)/$*.log
	sed -n '/error trace for the error/{n;n;p;q}' $(BUILD)/$*.log | grep -E "$(EXPECT_$*)"
	touch $@

# A model passes only when the verifier exits cleanly and reports no error.
$(BUILD)/%.checked: $(BUILD)/%.m
	rm -f $@
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $(BUILD)/$*.c $<
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -A3 "State Space Explored" $(BUILD)/$*.log
	touch $@

clean:
	rm -f $(foreach model,$(MODELS),$(BUILD)/$(model) $(BUILD)/$(model).c $(BUILD)/$(model).m $(BUILD)/$(model).log $(BUILD)/$(model).checked)
	rm -f $(foreach model,$(SINGLE_FLIT),$(BUILD)/$(model) $(BUILD)/$(model).c $(BUILD)/$(model).m $(BUILD)/$(model).log $(BUILD)/$(model).failed)

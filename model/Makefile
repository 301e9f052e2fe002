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

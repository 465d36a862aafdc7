# Murphi models: each model/*.m is checked by rumur, compiled and run

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
MODELS := $(wildcard *.m)
RESULTS := $(MODELS:%.m=$(BUILD)/%.log)

.DELETE_ON_ERROR:
.PHONY: all clean
all: $(RESULTS)

$(BUILD)/%.c: %.m
	@mkdir -p $(@D)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run that is cut by the time limit fails, as does one that does not end with no errors.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.run
	grep -q 'No error found' $@.run
	mv $@.run $@

clean:
	rm -rf $(BUILD)

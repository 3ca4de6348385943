MODELS := messages pipeline
BUILD ?= ../../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

.PHONY: all clean

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on a failed property, an unreached cover or a deadlock
$(BUILD)/%.pass: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -A 3 '^Status' $(BUILD)/$*.log | grep -q 'No error found'
	grep -E 'states, .* rules fired' $(BUILD)/$*.log
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

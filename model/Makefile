# Protocol models

BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16 -pthread

MODELS := pmsc_messages pmsc_pipeline

# a finished run of the message model has no rule left, so only a state with work left counts as a deadlock
DEADLOCK_pmsc_messages := stuck
DEADLOCK_pmsc_pipeline := stuttering

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found, install it with apt-get install -y rumur"; exit 1; }
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $* (limit $(LIMIT) s, log in $@)"
	@timeout $(LIMIT) $< > $@.run 2>&1; status=$$?; \
	grep -E "error\(s\) found|No error found|states, .* rules fired" $@.run | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -eq 124 ]; then echo "$*: over the limit of $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: failed, trace in $@.run"; exit 1; fi; \
	mv $@.run $@

clean:
	rm -rf $(BUILD)

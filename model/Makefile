# Protocol models

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= ../build/model

MODELS := messages pipeline
CHECKS := $(MODELS:%=check-%)

.PHONY: model $(CHECKS) clean
.SECONDARY:

model: $(CHECKS)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	@echo "rumur: $< -> $@"
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -pthread -o $@ $<

# Write the checks as a static pattern rule, because make skips implicit
# rules for phony targets and would then run nothing.
#
# A run passes only when the checker exits 0 within the limit and reports no
# error. A time-out fails like an error, so a model that grows past the limit
# must be cut down.
$(CHECKS): check-%: $(BUILD)/%.bin
	@echo "model $*: checking, limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	grep -a -A 3 "error trace for\|^Status" $(BUILD)/$*.log | grep -av "states explored" || true; \
	grep -a "states, " $(BUILD)/$*.log || true; \
	if [ $$rc -eq 124 ]; then \
	  echo "model $*: FAIL, no result within $(LIMIT) s"; exit 1; \
	elif [ $$rc -ne 0 ] || ! grep -aq "No error found" $(BUILD)/$*.log \
	     || grep -aq "error trace for" $(BUILD)/$*.log; then \
	  echo "model $*: FAIL, exit $$rc, trace in $(BUILD)/$*.log"; exit 1; \
	else \
	  echo "model $*: pass in $$((end - start)) s"; \
	fi

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.bin) $(MODELS:%=$(BUILD)/%.log)

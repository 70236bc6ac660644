# ============================================================================
# Makefile : Murphi models of the linked-list protocol
# ============================================================================

BUILD   ?= $(abspath $(CURDIR)/../../build/model)
THREADS ?= 4
LIMIT   ?= 300

RUMUR   := rumur
CC      := gcc
CFLAGS  := -O2 -mcx16

# The message model is explored to this depth in steps
MESSAGES_BOUND := 22

MODELS := cqf_messages cqf_pipeline

.PHONY: model clean
model: $(MODELS:%=$(BUILD)/%.result)

$(BUILD)/cqf_messages.c: RUMUR_FLAGS := --bound $(MESSAGES_BOUND)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A time-out or a missing summary fails like an error
$(BUILD)/%.result: $(BUILD)/%.verifier
	@echo "== $*"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -1; \
	echo "   $$((end - start)) s, exit $$status"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "   FAIL (see $(BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "   PASS"; touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.*)

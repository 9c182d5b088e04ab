# =============================================================================
# Makefile: build and run the Murphi models
# =============================================================================

BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 300
MODELS  := $(basename $(wildcard *.m))

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past the limit fails, like one that finds an error.
$(BUILD)/%.log: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $@.part; status=$$?; \
	sed -n -e '/error trace for/{n;n;p}' -e '/No error found/p' -e '/ states, /p' $@.part; \
	if [ $$status -ne 0 ]; then echo "$*: FAIL (exit $$status)"; exit 1; fi; \
	mv $@.part $@; echo "$*: PASS"

clean:
	rm -rf $(BUILD)

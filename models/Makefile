MODELS := window_messages window_pipeline
BUILD ?= ../build/models
THREADS ?= 4
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering
CFLAGS := -O2 -mcx16

.PHONY: model rumur
.SECONDARY:
model: $(MODELS:%=$(BUILD)/%.log)

# rumur is the Debian package of the same name
rumur:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

$(BUILD)/%.c: %.m | rumur
	mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# a verifier that finds an error, runs out of time or crashes fails the target
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	tail -3 $@

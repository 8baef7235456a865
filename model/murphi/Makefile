# ============================================================================
# Makefile : build and run the Murphi models
# ============================================================================

BUILD   := ../../build/murphi
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16
# The checker's thread count is fixed when it is generated; without it
# rumur takes the generating machine's count. The pipeline model needs
# about 479 s on two threads, past the time-out below.
THREADS ?= 8
LDLIBS  := -lpthread
MODELS  := fia_messages fia_reseq_pipeline

.SECONDARY:

.PHONY: model clean

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# A model that finds an error, or runs past its five minutes, fails the target.
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

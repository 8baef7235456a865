# ============================================================================
# Makefile : build and run the Murphi models
# ============================================================================

BUILD   := ../../build/murphi
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16
LDLIBS  := -lpthread
MODELS  := fia_messages fia_reseq_pipeline

.SECONDARY:

.PHONY: model clean

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --deadlock-detection stuck --output $@ $<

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

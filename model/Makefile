# ----------------------------------------------------------------------------
# Makefile : build and run the Murphi lock models
# ----------------------------------------------------------------------------

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
TIMEOUT ?= 300

RUMUR_FLAGS = --threads 4 --deadlock-detection stuck --max-errors 1
CFLAGS      = -std=c11 -O2 -mcx16
MODELS      = lock_protocol lock_pipeline lock_pipeline_contention

.PHONY: model clean tools $(MODELS:%=run-%)
.SECONDARY:

model: $(MODELS:%=run-%)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | tools $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# The pipeline with four slices contending for one node (generated, not kept)
$(BUILD)/lock_pipeline_contention.m: lock_pipeline.m Makefile | $(BUILD)
	sed -e 's/^\(  SLICES *: \).*/\14;/' \
	    -e 's/^\(  NODES *: \).*/\11;/' \
	    -e 's/^\(  ENTRIES *: \).*/\12;/' \
	    -e 's/^\(  COUNT_CAP *: \).*/\11;/' \
	    -e 's/^\(  PATTERNS *: \).*/\1CHOICES*CHOICES*CHOICES*CHOICES;/' $< > $@
	@test $$(grep -c -E '^  (SLICES +: 4|NODES +: 1|ENTRIES +: 2|COUNT_CAP +: 1|PATTERNS +: CHOICES\*CHOICES\*CHOICES\*CHOICES);' $@) -eq 5 \
	    || { rm -f $@; echo "configuration edit failed"; exit 1; }

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, a deadlock or a cover never hit.
# A run past TIMEOUT seconds fails too.
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@echo "running $* (limit $(TIMEOUT) s)"
	@timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -v "states explored" $(BUILD)/$*.log | sed -n '/^Progress/,$$p'; \
	if [ $$status -ne 0 ]; then echo "$*: FAILED (exit $$status)"; exit 1; fi
	@grep -q "No error found" $(BUILD)/$*.log || { echo "$*: no result"; exit 1; }
	@echo "$*: PASSED"

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
	rm -f $(BUILD)/lock_pipeline_contention.m

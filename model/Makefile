# ============================================================================
# Makefile  Build and run the Murphi protocol models
# ============================================================================

BUILD      ?= $(abspath ../build/model)
RUMUR      ?= rumur
CC         ?= cc
THREADS    ?= 2
TIME_LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --set-capacity 268435456
C_FLAGS     := -O2 -mcx16

MODELS   := messages filter_pipeline filter_pipeline_sets
VARIANTS := messages-VICTIM_DELIVERS_ONCE messages-PROBE_SEES_FILLING \
            messages-UPLOAD_WAITS_VICTIM filter_pipeline-SAME_SET_BYPASS \
            filter_pipeline-RESERVE_FOR_COMPARE filter_pipeline-UPLOAD_BEHIND_MISS

# Next-line prefetch of the final revision
FINAL_MODELS   := prefetch
FINAL_VARIANTS := prefetch-PROBE_READS_TAGS prefetch-PROBE_SEES_ENTRIES \
                  prefetch-LOOKUP_SEES_PREFETCH prefetch-INV_SEES_PREFETCH \
                  prefetch-FLUSH_CLEARS_PREFETCH prefetch-PROMOTE_ON_MERGE \
                  prefetch-PROMOTE_ON_QUEUE prefetch-PREFETCH_TAG_HELD

.PHONY: all variants final final-variants clean $(MODELS) $(VARIANTS) \
        $(FINAL_MODELS) $(FINAL_VARIANTS)
.SECONDARY:
.NOTPARALLEL:

all: $(MODELS)

final: $(FINAL_MODELS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(BUILD)/messages.m: messages.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/filter_pipeline.m: filter_pipeline.m
	mkdir -p $(BUILD)
	cp $< $@

# Second shape of the pipeline: two sets of one way
$(BUILD)/filter_pipeline_sets.m: filter_pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^\(  WAYS *: \)2;/\11;/' -e 's/^\(  SETS *: \)1;/\12;/' $< > $@
	grep -q '^  WAYS *: 1;' $@ && grep -q '^  SETS *: 2;' $@

$(BUILD)/prefetch.m: prefetch.m
	mkdir -p $(BUILD)
	cp $< $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(C_FLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A verifier passes only when it exits 0 within the limit and reports no error.
$(MODELS) $(FINAL_MODELS): %: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL $@: ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  grep -E 'failed|error' $(BUILD)/$@.log | head -5; \
	  echo "FAIL $@: see $(BUILD)/$@.log"; exit 1; fi; \
	echo "PASS $@: $$(grep -E 'states, .* rules fired' $(BUILD)/$@.log | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'), $$((end - start)) s wall"

# Each fix switched off must give its counterexample. One thread keeps the
# search breadth-first, so the trace is a shortest one and repeats.
messages-VICTIM_DELIVERS_ONCE_MESSAGE        := a fetch sends at most two misses
messages-PROBE_SEES_FILLING_MESSAGE          := presence covers every cached line
messages-UPLOAD_WAITS_VICTIM_MESSAGE         := no old code cached after the launch
filter_pipeline-SAME_SET_BYPASS_MESSAGE      := compare input differs from the sequential filter
filter_pipeline-RESERVE_FOR_COMPARE_MESSAGE  := victim buffer overflow
filter_pipeline-UPLOAD_BEHIND_MISS_MESSAGE   := upload line completes while a cluster holds it uncounted
prefetch-PROBE_READS_TAGS_MESSAGE            := a line cached in two ways
prefetch-PROBE_SEES_ENTRIES_MESSAGE          := one unpoisoned miss a line
prefetch-LOOKUP_SEES_PREFETCH_MESSAGE        := one unpoisoned miss a line
prefetch-INV_SEES_PREFETCH_MESSAGE           := presence covers every cached line
prefetch-FLUSH_CLEARS_PREFETCH_MESSAGE       := ops delivered to a port with no request waiting
prefetch-PROMOTE_ON_MERGE_MESSAGE            := a demand miss is passed by at most one other grant
prefetch-PROMOTE_ON_QUEUE_MESSAGE            := a demand miss is passed by at most one other grant
prefetch-PREFETCH_TAG_HELD_MESSAGE           := fill header for another line

variants: $(VARIANTS)

final-variants: $(FINAL_VARIANTS)

$(VARIANTS) $(FINAL_VARIANTS):
	@model=$(word 1,$(subst -, ,$@)); constant=$(word 2,$(subst -, ,$@)); \
	mkdir -p $(BUILD); \
	sed "s/^\(  $$constant *: \)true;/\1false;/" $$model.m > $(BUILD)/$@.m; \
	grep -q "^  $$constant *: false;" $(BUILD)/$@.m || { echo "FAIL $@: no constant $$constant"; exit 1; }; \
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $(BUILD)/$@.c $(BUILD)/$@.m && \
	$(CC) $(C_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread || exit 1; \
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$($@_MESSAGE)' $(BUILD)/$@.log; then \
	  echo "FAIL $@: expected counterexample '$($@_MESSAGE)' (exit $$status)"; exit 1; fi; \
	echo "PASS $@: counterexample '$($@_MESSAGE)' after $$(grep -c '^Rule' $(BUILD)/$@.log) steps"

clean:
	rm -rf $(BUILD)

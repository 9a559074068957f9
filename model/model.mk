# PROTOCOL MODELS

MODEL_BUILD := build/model
MODEL_NAMES := messages messages_short_queue pipeline pipeline_sets
MODEL_THREADS := 4
MODEL_LOGS := $(patsubst %,$(MODEL_BUILD)/%.log,$(MODEL_NAMES))

.PHONY: model
model: $(MODEL_LOGS)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# The second pipeline run has one bank and two sets, so that a fill can meet
# the posted fill of the other set and write it through. Its sizes are the
# only difference from pipeline.m.
$(MODEL_BUILD)/pipeline_sets.m: model/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  BANK_COUNT: 2;/  BANK_COUNT: 1;/' -e 's/^  SET_COUNT: 1;/  SET_COUNT: 2;/' $< > $@
	grep -q '^  BANK_COUNT: 1;' $@ && grep -q '^  SET_COUNT: 2;' $@ || { rm -f $@; exit 1; }

# The second message run has a one-entry eviction queue, so that with three
# lines a local cache that waits for its own eviction can meet a full table.
$(MODEL_BUILD)/messages_short_queue.m: model/messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  EVICT_DEPTH: 2;/  EVICT_DEPTH: 1;/' $< > $@
	grep -q '^  EVICT_DEPTH: 1;' $@ || { rm -f $@; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits non-zero on an error, and one that runs past five minutes
# is stopped and fails. A log without the verdict line (a crash or an
# interrupted run) fails as well.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout 300 $< > $@.partial 2>&1 || { grep -E -A2 "failed|error trace|^Rule" $@.partial; exit 1; }
	grep -q "No error found" $@.partial
	mv $@.partial $@
	grep " rules fired in " $@

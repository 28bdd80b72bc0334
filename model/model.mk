# Protocol models, checked with rumur outside CI

BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_NAMES := pair_messages bank_pipeline
MODEL_THREADS := 8
MODEL_SECONDS := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)
	@grep -H -E 'No error found|states,' $^

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

$(MODEL_DIR)/%.c: model/%.m
	@command -v rumur >/dev/null 2>&1 || \
	  { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off \
	  --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run that is cut short by the time limit fails like a run that finds an error.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@echo "model: checking $* (at most $(MODEL_SECONDS) s)"
	@rm -f $@
	@timeout $(MODEL_SECONDS) $< > $@.part 2>&1; status=$$?; \
	grep -v '^[[:space:]]*thread [0-9]' $@.part | grep -E 'cover|states,|error|failed|Status|No error' ; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* did not finish within $(MODEL_SECONDS) s, see $@.part" >&2; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "model: $* failed, trace in $@.part" >&2; exit 1; \
	fi
	@mv $@.part $@

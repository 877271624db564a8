model_saved_goal := $(.DEFAULT_GOAL)

MODEL_SRC ?= proto
MODEL_DIR ?= build/model
MODEL_THREADS ?= 2
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

# The message model proves liveness, so only a state without any move is a
# deadlock there. The cycle model ends in a loop of its own and reports
# every other state that no clock edge changes.
$(MODEL_DIR)/msc_messages.c: MODEL_DEADLOCK = stuck
$(MODEL_DIR)/msc_pipeline.c: MODEL_DEADLOCK = stuttering

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.PHONY: model model-messages model-pipeline
model: model-messages model-pipeline

model-messages model-pipeline: model-%: $(MODEL_DIR)/msc_%
	@echo "model msc_$*"
	@start=$$(date +%s); \
	if ./$< > $(MODEL_DIR)/msc_$*.log 2>&1; then \
	  grep -A2 'State Space Explored' $(MODEL_DIR)/msc_$*.log | tail -n 1; \
	  echo "msc_$* passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  sed -n '/error trace for/,$$p' $(MODEL_DIR)/msc_$*.log | grep -E 'failed|error|deadlock|^(Startstate|Rule)' | head -n 60; \
	  echo "msc_$* FAILED, trace in $(MODEL_DIR)/msc_$*.log"; \
	  exit 1; \
	fi

.DEFAULT_GOAL := $(model_saved_goal)

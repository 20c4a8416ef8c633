# Murphi protocol models, run outside CI.

MODEL_SOURCE := model/murphi
MODEL_BUILD := $(BUILD)/model
MODEL_CC := gcc -std=c11 -O2 -mcx16
MODEL_THREADS := 4
MODEL_LIMIT := 600
MESSAGE_RULES := 1 2 3 4 5 6 7 8 9 10 11 12 13
PIPELINE_RULES := 1 2 3 4 6

.PHONY: model model-messages model-pipeline model-rules

model: model-messages model-pipeline model-rules

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/hds_messages: $(MODEL_BUILD)/hds_messages.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_BUILD)/dma_pipeline: $(MODEL_BUILD)/dma_pipeline.c
	$(MODEL_CC) -o $@ $< -lpthread

model-messages: $(MODEL_BUILD)/hds_messages
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/hds_messages.log
	grep -A4 '^Status' $(MODEL_BUILD)/hds_messages.log

model-pipeline: $(MODEL_BUILD)/dma_pipeline
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/dma_pipeline.log
	grep -A4 '^Status' $(MODEL_BUILD)/dma_pipeline.log

# Each rule taken out in turn must give a counterexample. The message model
# runs on one thread, which keeps its breadth-first traces the shortest.
model-rules: $(MODEL_SOURCE)/hds_messages.m $(MODEL_SOURCE)/dma_pipeline.m
	mkdir -p $(MODEL_BUILD)/rules
	for case in $(addprefix hds_messages:,$(MESSAGE_RULES)) $(addprefix dma_pipeline:,$(PIPELINE_RULES)); do \
	  model=$${case%:*}; \
	  rule=$${case#*:}; \
	  threads=1; \
	  if [ $$model = dma_pipeline ]; then threads=$(MODEL_THREADS); fi; \
	  stem=$(MODEL_BUILD)/rules/$${model}_without_$$rule; \
	  sed "s/^  DROP_RULE : 0;/  DROP_RULE : $$rule;/" $(MODEL_SOURCE)/$$model.m > $$stem.m || exit 1; \
	  rumur --quiet --threads $$threads --output $$stem.c $$stem.m || exit 1; \
	  $(MODEL_CC) -o $$stem $$stem.c -lpthread || exit 1; \
	  if timeout $(MODEL_LIMIT) $$stem > $$stem.log; then \
	    echo "$$model rule $$rule taken out: no counterexample"; exit 1; \
	  fi; \
	  grep -q 'error trace for\|property .* violated' $$stem.log \
	    || { echo "$$model rule $$rule taken out: verifier failed"; exit 1; }; \
	  echo "$$model rule $$rule taken out: $$(grep -h -A2 'error trace for' $$stem.log | tail -n 1 | sed 's/^[[:space:]]*//')$$(grep -h -o 'liveness property .* violated' $$stem.log)"; \
	done

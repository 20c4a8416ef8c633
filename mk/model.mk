# Murphi protocol models, run outside CI.

MODEL_SOURCE := model/murphi
MODEL_BUILD := $(BUILD)/model
MODEL_CC := gcc -std=c11 -O2 -mcx16
MODEL_THREADS := 4
MODEL_LIMIT := 600
MESSAGE_RULES := 1 2 3 4 5 6 7 8 9 10 11 12 13

.PHONY: model model-messages model-rules

model: model-messages model-rules

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/hds_messages: $(MODEL_BUILD)/hds_messages.c
	$(MODEL_CC) -o $@ $< -lpthread

model-messages: $(MODEL_BUILD)/hds_messages
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/hds_messages.log
	grep -A4 '^Status' $(MODEL_BUILD)/hds_messages.log

# Each rule of the message model taken out in turn must give a counterexample.
# One thread keeps the breadth-first trace the shortest.
model-rules: $(MODEL_SOURCE)/hds_messages.m
	mkdir -p $(MODEL_BUILD)/rules
	for rule in $(MESSAGE_RULES); do \
	  stem=$(MODEL_BUILD)/rules/without_$$rule; \
	  sed "s/^  DROP_RULE : 0;/  DROP_RULE : $$rule;/" $< > $$stem.m || exit 1; \
	  rumur --quiet --threads 1 --output $$stem.c $$stem.m || exit 1; \
	  $(MODEL_CC) -o $$stem $$stem.c -lpthread || exit 1; \
	  if timeout $(MODEL_LIMIT) $$stem > $$stem.log; then \
	    echo "rule $$rule taken out: no counterexample"; exit 1; \
	  fi; \
	  grep -q 'error trace for' $$stem.log || { echo "rule $$rule taken out: verifier failed"; exit 1; }; \
	  echo "rule $$rule taken out: $$(grep -A2 'error trace for' $$stem.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done

# Protocol models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_RUNS := tl1_messages_partition tl1_messages_invalidate tl1_misspipe

.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install it with apt-get install rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# Write the two configurations of the message model
	sed 's/^  CONFIG_OPS: .*;/  CONFIG_OPS: 1;/' $(MODEL_DIR)/tl1_messages.m > $(MODEL_BUILD)/tl1_messages_partition.m
	sed -e "s/^  CONFIG_OPS: .*;/  CONFIG_OPS: 2;/" -e "s/^  WAYS: .*;/  WAYS: 1;/" $(MODEL_DIR)/tl1_messages.m > $(MODEL_BUILD)/tl1_messages_invalidate.m
	cp $(MODEL_DIR)/tl1_misspipe.m $(MODEL_BUILD)/tl1_misspipe.m

# Generate, compile and run each checker
	@set -e; for name in $(MODEL_RUNS); do \
	  echo "model: generating $$name"; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m; \
	  echo "model: compiling $$name"; \
	  cc -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  echo "model: checking $$name"; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  end=$$(date +%s); \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log | tail -n 1 || true; \
	  echo "model: $$name took $$((end - start)) s, exit status $$status"; \
	  if [ $$status -eq 124 ]; then echo "model: $$name FAILED, time-out after $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -E "failed|Deadlock|liveness|error" $(MODEL_BUILD)/$$name.log | head -n 5; \
	    echo "model: $$name FAILED, trace in $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done

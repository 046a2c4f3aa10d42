# Murphi models, run by make model outside CI

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_DIR ?= build/model
MODELS := leaf_pipeline grant_frames

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.verifier)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  echo "wall time $$(( $$(date +%s) - start )) s" >> $$log; \
	  grep -E "states, .* rules fired|wall time" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model $$name failed (exit $$status), see $$log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

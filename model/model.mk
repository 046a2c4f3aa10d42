# Murphi models, run by make model outside CI

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
MODEL_DIR ?= build/model
MODELS := leaf_pipeline slot_queue grant_frames

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.verifier)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.verifier > $$log 2>&1 || status=$$?; \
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

# Variants that must find a dropped state: three slots against the port,
# and four slots with a subchannel start allowed in every cycle
.PHONY: model-fewer-slots model-unbounded
model-fewer-slots: $(MODEL_DIR)/slot_queue_fewer_slots.verifier
	@$(call expect_dropped_state,slot_queue_fewer_slots)

model-unbounded: $(MODEL_DIR)/slot_queue_unbounded.verifier $(MODEL_DIR)/leaf_pipeline_unbounded.verifier
	@$(call expect_dropped_state,slot_queue_unbounded)
	@$(call expect_dropped_state,leaf_pipeline_unbounded)

$(MODEL_DIR)/slot_queue_fewer_slots.m: model/slot_queue.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  SLOTS: 4;$$/  SLOTS: 3;/' $< > $@
	grep -q '^  SLOTS: 3;$$' $@

$(MODEL_DIR)/%_unbounded.m: model/%.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  STARTS_PER_WINDOW: 4;$$/  STARTS_PER_WINDOW: 12;/' $< > $@
	grep -q '^  STARTS_PER_WINDOW: 12;$$' $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

expect_dropped_state = \
	log=$(MODEL_DIR)/$(1).log; \
	start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1).verifier > $$log 2>&1 || status=$$?; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $$log; \
	grep -E "states, .* rules fired|wall time" $$log || true; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "state dropped from the slots" $$log; then \
	  echo "model $(1) found no dropped state (exit $$status), see $$log"; \
	  exit 1; \
	fi; \
	echo "model $(1) found a dropped state, as expected"

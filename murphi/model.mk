# MURPHI MODEL CHECKS
MODEL_NAMES := wbe_messages wbe_pipeline
MODEL_BUILD := build/murphi
MODEL_TIMEOUT := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A3 '^State Space Explored' $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -eq 124 ]; then echo "model $$name: no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    grep -A2 'error trace for the error' $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name: FAILED, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done

# Deadlock is checked as a state with no enabled rule. Each model has a
# finished rule that stays enabled once all operations are complete.
$(MODEL_BUILD)/%.c: murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection stuck --threads 2 --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

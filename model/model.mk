# Murphi protocol models, run with rumur outside CI

MODELS := messages pipeline
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# The pipeline model has a clock rule that is always enabled, so its deadlock
# check is an invariant instead of the checker's own.
model_deadlock_messages := stuck
model_deadlock_pipeline := off

.PHONY: model
model: $(patsubst %,$(MODEL_OUT)/%-checker,$(MODELS))
	@status=0; \
	for name in $(MODELS); do \
	  echo "model $$name: running, limit $(MODEL_TIMEOUT) s"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$$name-checker > $(MODEL_OUT)/$$name.log 2>&1; \
	  code=$$?; \
	  grep -A2 "State Space Explored" $(MODEL_OUT)/$$name.log | tail -n 1; \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, time-out"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$$name.log; then \
	    echo "model $$name: FAIL, see $(MODEL_OUT)/$$name.log"; status=1; \
	  else \
	    echo "model $$name: pass"; \
	  fi; \
	done; \
	exit $$status

$(MODEL_OUT)/%.c: model/%.m model/model.mk
	@mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection $(model_deadlock_$*) --output $@ $<

$(MODEL_OUT)/%-checker: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

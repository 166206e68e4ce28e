# Murphi models of the packet window and the bitmap pipeline

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_RUMUR = rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off
MODEL_CC = cc -O2 -mcx16
MODEL_SAFETY_ONLY := -e '/^liveness/,$$d'

# One run: $(1) name, $(2) model, $(3) sed script for its constants,
# $(4) empty when the run must pass, else the message of the expected failure.
# A run that is cut by the time limit fails either way.
define model_run
	@echo "model $(1)"
	@sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	@$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, cut at $(MODEL_SECONDS) s"; exit 1; \
	elif [ -z "$(4)" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): pass, $$states, $$seconds s"; \
	  else \
	    grep -m1 -A2 'error trace for' $(MODEL_BUILD)/$(1).log; \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if grep -q '$(4)' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): counterexample found as expected ($(4)), $$seconds s"; \
	  else \
	    echo "model $(1): FAIL, expected counterexample '$(4)' not found"; exit 1; \
	  fi; \
	fi
endef

.PHONY: model model-tool

model-tool:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

model: model-tool
	@mkdir -p $(MODEL_BUILD)
	$(call model_run,message_lossy,model/message.m,$(MODEL_SAFETY_ONLY),)
	$(call model_run,message_idle,model/message.m,-e 's/^  BLOCKS: 3;/  BLOCKS: 2;/',)
	$(call model_run,message_fair,model/message.m,-e 's/^  LOSSY: 1;/  LOSSY: 0;/',)
	$(call model_run,message_stale_leader,model/message.m,-e 's/^  FIX_STALE_LEADER: 1;/  FIX_STALE_LEADER: 0;/' $(MODEL_SAFETY_ONLY),release out of block order)
	$(call model_run,message_narrow_numbers,model/message.m,-e 's/^  NUMBERS: 16;/  NUMBERS: 8;/' $(MODEL_SAFETY_ONLY),block counted beyond E + 1)
	$(call model_run,bitmap_pipeline,model/bitmap_pipeline.m,-e '',)
	$(call model_run,bitmap_pipeline_agreed,model/bitmap_pipeline.m,-e 's/^  STALL_AFTER_SWEEP: 2;/  STALL_AFTER_SWEEP: 0;/',ahead at issue)
	$(call model_run,bitmap_pipeline_agreed_loss,model/bitmap_pipeline.m,-e 's/^  STALL_AFTER_SWEEP: 2;/  STALL_AFTER_SWEEP: 0;/' -e 's/^  AHEAD_IS_LOSS: 0;/  AHEAD_IS_LOSS: 1;/',duplicate counted as new)
	$(call model_run,bitmap_pipeline_mark_stall,model/bitmap_pipeline.m,-e 's/^  STALL_AFTER_SWEEP: 2;/  STALL_AFTER_SWEEP: 1;/',base differs from the reference)

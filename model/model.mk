# MODEL CHECKING
# Run outside CI with `make model`. Each model must finish within
# MODEL_TIMEOUT seconds; one that does not is cut down in its constants.
MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := credit_protocol allocator_pipeline head_pipeline
MODEL_FAULTS := $(wildcard tests/faults/model_*.patch)

# The message model ends in a drained state that keeps a rule enabled, so a
# state with no rule is a deadlock. The pipeline models always have a clock
# rule and check deadlock with their own bounded wait.
deadlock_credit_protocol := stuck
deadlock_allocator_pipeline := off
deadlock_head_pipeline := off

.PHONY: model model-faults
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
model: $(foreach name,$(MODELS),$(MODEL_DIR)/$(name).log)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(deadlock_$*) --pack-state off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { tail -n 40 $@.run; echo "model $* failed or ran past $(MODEL_TIMEOUT) s"; exit 1; }
	grep -q "No error found" $@.run || { tail -n 40 $@.run; echo "model $* gave no verdict"; exit 1; }
	@mv $@.run $@
	@grep -E "states, [0-9]+ rules fired in" $@

# Each fault patch must make its model fail.
model-faults:
	@for patch in $(MODEL_FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  work=$(MODEL_DIR)/faults/$$name; \
	  rm -rf $$work; mkdir -p $$work; cp -r model $$work/; \
	  patch -s -p1 -d $$work < $$patch; \
	  model=$$(sed -n 's|^+++ b/model/\(.*\)\.m$$|\1|p' $$patch | head -n 1); \
	  $(MAKE) --no-print-directory MODEL_DIR=build -C $$work -f $(CURDIR)/model/model.mk build/$$model.log \
	    > $$work/make.log 2>&1 && { echo "$$name: model $$model passed with the fault"; exit 1; }; \
	  grep -h -m 1 -E "failed|Assertion|deadlock" $$work/build/$$model.log.run || { echo "$$name: no counterexample"; exit 1; }; \
	  echo "$$name: model $$model fails as it should"; \
	done

# MODEL CHECKING
# Run outside CI with `make model`. Each model must finish within
# MODEL_TIMEOUT seconds; one that does not is cut down in its constants.
MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := credit_protocol allocator_pipeline head_pipeline
MODEL_FAULTS := $(wildcard tests/faults/model_*.patch)
MODEL_PROBES := $(wildcard tests/cases/model_*.patch)

# The message model ends in a drained state that keeps a rule enabled, so a
# state with no rule is a deadlock. The pipeline models always have a clock
# rule and check deadlock with their own bounded wait.
deadlock_credit_protocol := stuck
deadlock_allocator_pipeline := off
deadlock_head_pipeline := off

.PHONY: model model-faults model-probes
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

# Each probe patch sets up one case on a copy of a model, which must then
# fail in the check that the patch's "requires:" line names.
model-probes:
	@[ -n "$(MODEL_PROBES)" ] || { echo "no probe patches in tests/cases"; exit 1; }
	@for patch in $(MODEL_PROBES); do \
	  name=$$(basename $$patch .patch); \
	  work=$(MODEL_DIR)/probes/$$name; \
	  rm -rf $$work; mkdir -p $$work; cp -r model $$work/; \
	  patch -s -p1 -d $$work < $$patch || { echo "$$name: patch does not apply"; exit 1; }; \
	  model=$$(sed -n 's|^+++ b/model/\(.*\)\.m$$|\1|p' $$patch | head -n 1); \
	  required=$$(sed -n 's/^requires: //p' $$patch | head -n 1); \
	  [ -n "$$required" ] || { echo "$$name: no requires: line"; exit 1; }; \
	  $(MAKE) --no-print-directory MODEL_DIR=build -C $$work -f $(CURDIR)/model/model.mk build/$$model.log \
	    > $$work/make.log 2>&1 && { echo "$$name: model $$model passed, no counterexample"; exit 1; }; \
	  grep -q -F "$$required" $$work/build/$$model.log.run || { echo "$$name: no counterexample to $$required"; exit 1; }; \
	  echo "$$name: $$required after $$(grep -c '^Rule ' $$work/build/$$model.log.run) cycles, trace in $$work/build/$$model.log.run"; \
	done

# SHARED-INPUT PROBE
# The case of section Shared inputs on release 1.2's sources, in the
# simulator. Each good case must pass, and each bad input must fail with
# the message given.
SHARED_INPUT_DIR ?= build/shared_input

define shared_input_case
	@echo "== $(1) $(2)"
	@SHARED_INPUT_DIR=$(SHARED_INPUT_DIR) SHARED_INPUT_NAME=$(1) $(SHARED_INPUT) $(2)
endef

define shared_input_bad
	@SHARED_INPUT_DIR=$(SHARED_INPUT_DIR) SHARED_INPUT_NAME=$(1) $(SHARED_INPUT) $(2) > /dev/null \
	  && { echo "$(1): the bench passed on a bad input"; exit 1; }; \
	  grep -q -F "$(3)" $(SHARED_INPUT_DIR)/$(1).log || { echo "$(1): no '$(3)' in its log"; exit 1; }; \
	  echo "== $(1) $(2): fails as it should"; \
	  grep -E '^(SHARED-INPUT cycles|dropped|ERROR)' $(SHARED_INPUT_DIR)/$(1).log
endef

.PHONY: shared-input-probe
shared-input-probe:
	$(MAKE) --no-print-directory r12-source
	$(call shared_input_case,base,)
	$(call shared_input_case,flits_512,+flits=512)
	$(call shared_input_case,classes_swapped,+class_a=4 +class_b=1)
	$(call shared_input_case,lengths_swapped,+length_a=1 +length_b=2)
	$(call shared_input_case,three_flits,+length_a=3)
	$(call shared_input_bad,only_a,+only_a,no cycle in which both queues hold flits)
	$(call shared_input_bad,one_flit,+length_a=1,no refill of a served queue is dropped)

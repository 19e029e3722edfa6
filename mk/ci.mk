# CONTINUOUS INTEGRATION
# The layout of release 1.4 runs in a make of its own at NUM_CORES threads,
# as make signoff runs it, so its databases are the same. The function
# checks and the checks of the placed and routed databases run beside it in
# a second make, CI_JOBS steps at a time on CI_CORES threads each. The
# layout leaves a mark in CI_DIR after each database, and a check waits for
# the mark of the database it reads. Both makes run to their end, and ci
# fails if either failed.
CI_DIR := build/ci
CI_JOBS ?= 4
CI_CORES ?= 4

# The checks run at a lower priority, since the layout is the longest path.
CI_NICE ?= 10

# A make of its own for each step: it stays on one job slot, and it reads
# the makefiles again, so that the netlists it names are the ones on disk
# after the wait.
CI_STEP = $(MAKE) -j1 NUM_CORES=$(CI_CORES) FUNCTION_CORES=$(CI_CORES)
ci_wait = while [ ! -e $(CI_DIR)/$(1).done ]; do \
  if [ -e $(CI_DIR)/layouts.failed ]; then echo "the layout stopped before $(1)"; exit 1; fi; sleep 5; done

CI_SIDE_STEPS := ci-side-function ci-side-field ci-side-placed ci-side-rules ci-side-frame ci-side-netlist
.PHONY: ci ci-layouts ci-layout-steps ci-side $(CI_SIDE_STEPS)

ci:
	$(MAKE) sram-views r14-source
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	status=0; \
	$(MAKE) ci-layouts & layouts=$$!; \
	nice -n $(CI_NICE) $(MAKE) -k -j $(CI_JOBS) -Orecurse ci-side || status=1; \
	wait $$layouts || status=1; \
	exit $$status

# LAYOUT
ci-layouts:
	$(MAKE) -j1 ci-layout-steps || { touch $(CI_DIR)/layouts.failed; exit 1; }

ci-layout-steps:
	$(MAKE) r14-synth
	touch $(CI_DIR)/synth.done
	$(MAKE) r14-place
	touch $(CI_DIR)/place.done
	$(MAKE) r14-route
	touch $(CI_DIR)/route.done

# CHECKS BESIDE THE LAYOUT
# In the order in which their databases are made, the function checks
# first, since they read only the sources
ci-side: $(CI_SIDE_STEPS)

ci-side-function:
	$(CI_STEP) r14-ci-function

ci-side-field:
	$(call ci_wait,synth)
	$(CI_STEP) r14-check-field-synth

ci-side-placed:
	$(call ci_wait,place)
	$(CI_STEP) r14-signoff-early

ci-side-rules:
	$(call ci_wait,route)
	$(CI_STEP) r14-ci-rules

ci-side-frame:
	$(call ci_wait,route)
	$(CI_STEP) r14-ci-frame

ci-side-netlist:
	$(call ci_wait,route)
	$(CI_STEP) r14-ci-netlist

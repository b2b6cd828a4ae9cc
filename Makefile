SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/sbs.toml

.DEFAULT_GOAL := ci

include flow/flow.mk
include tools/sim.mk
-include model/model.mk

.PHONY: bench early ci

# bench, design and lock checks of the sign-off command
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

# constraints and taps on the placed layout, every mode and corner
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(ORFS_RESULTS)/3_5_place_dp.def

# the test command of the project
ci: bench flow early

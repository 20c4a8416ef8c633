# CONTINUOUS INTEGRATION
# The README's test command. The function checks come from the sign-off
# command; the layout runs through placement, then equivalence, the early
# constraint checks and the floorplan and scan targets. The layout chain runs
# in a serial make of its own, so that `make -j` only overlaps it with the
# function checks.

CI_DIR = $(BUILD)/ci
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-layout ci-selftest

ci: ci-function ci-layout ci-selftest checks-selftest check-handoff-sdc-bad
	@echo "ci: every step passed"

ci-function:
	signoff run signoff/hds_slice.toml --only $(CI_SIGNOFF_CHECKS) -j 6 --out $(CI_DIR)/function

ci-layout:
	$(MAKE) -j1 place
	$(MAKE) -j1 equivalence early check-floorplan check-floorplan-bad check-floorplan-routed-bad

ci-selftest:
	$(PYTHON) model/test_ecc.py

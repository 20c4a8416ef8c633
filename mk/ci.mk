# CONTINUOUS INTEGRATION
# The README's test command. The function checks come from the sign-off
# command; the layout runs through placement, then equivalence, the early
# constraint checks and the floorplan and scan targets.

CI_DIR = $(BUILD)/ci
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants

.PHONY: ci ci-function ci-selftest

ci: ci-function ci-selftest checks-selftest place eqcheck early check-floorplan check-floorplan-bad
	@echo "ci: every step passed"

ci-function:
	signoff run signoff/hds_slice.toml --only $(CI_SIGNOFF_CHECKS) -j 6 --out $(CI_DIR)/function

ci-selftest:
	$(PYTHON) model/test_ecc.py

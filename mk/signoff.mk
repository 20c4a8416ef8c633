# SIGN-OFF
# The layout is brought up to date through the GDS and the hand-off views,
# then the sign-off command and the project's own checks run on it. Every
# step runs even when one before it failed, and each writes a log of its
# own. The summary gives one line a step and the command's verdict.

SIGNOFF_RUN_DIR = $(BUILD)/signoff/$(DESIGN_TOP)
SIGNOFF_LOGS = $(BUILD)/signoff/steps
SIGNOFF_SUMMARY = $(SIGNOFF_LOGS)/summary.txt
# The checks that read only the layout and the hand-off set run beside the
# sign-off command, whose constraints audit takes hours on one thread; the
# hand-off SDC checks need its report and run after it.
SIGNOFF_LAYOUT_CHECKS = gray-bus clock-report slvt-share scan-shift reset-x check-floorplan check-floorplan-routed \
  check-timing-model check-abstract check-timing-model-bad check-abstract-bad
SIGNOFF_REPORT_CHECKS = check-handoff-sdc check-handoff-sdc-bad
SIGNOFF_CHECKS = $(SIGNOFF_LAYOUT_CHECKS) $(SIGNOFF_REPORT_CHECKS)

# SIGNOFF_FLAGS passes options to the command: --release for a release,
# which also plants the slow faults and allows nothing to stand open.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8

# The steps call make through a variable of their own, so that
# `make -n signoff` lists them rather than running them.
STEP_MAKE = $(MAKE)

.PHONY: signoff

define signoff_step
	@echo "signoff: $(1), log in $(SIGNOFF_LOGS)/$(1).log"
	@if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
	printf 'signoff: %-16s %s\n' $(1) $$result >> $(SIGNOFF_SUMMARY)

endef

# An open verdict exits 0 like a pass, so the command's result is taken
# from its verdict line. Only SIGNOFF PASS passes.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,layout,$(STEP_MAKE) final handoff)

	@echo "signoff: $(SIGNOFF_LAYOUT_CHECKS) beside the sign-off command, logs in $(SIGNOFF_LOGS)"
	@rm -f $(SIGNOFF_LOGS)/layout-checks.txt
	@for check in $(SIGNOFF_LAYOUT_CHECKS); do \
	  if $(STEP_MAKE) $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then result=pass; else result=fail; fi; \
	  printf 'signoff: %-16s %s\n' $$check $$result >> $(SIGNOFF_LOGS)/layout-checks.txt; \
	done & echo $$! > $(SIGNOFF_LOGS)/layout-checks.pid

	@echo "signoff: signoff-run, log in $(SIGNOFF_LOGS)/signoff-run.log"
	@signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUN_DIR) > $(SIGNOFF_LOGS)/signoff-run.log 2>&1; \
	status=$$?; \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOGS)/signoff-run.log | tail -n 1); \
	case "$$status $$verdict" in \
	  "0 SIGNOFF PASS"*) result=pass ;; \
	  "0 SIGNOFF OPEN"*) result=open ;; \
	  *) result=fail ;; \
	esac; \
	printf 'signoff: %-16s %s\n' signoff-run $$result >> $(SIGNOFF_SUMMARY); \
	tail -n 4 $(SIGNOFF_LOGS)/signoff-run.log | sed 's/^/    /' >> $(SIGNOFF_SUMMARY)

	@pid=$$(cat $(SIGNOFF_LOGS)/layout-checks.pid); while kill -0 $$pid 2>/dev/null; do sleep 10; done
	@for check in $(SIGNOFF_LAYOUT_CHECKS); do \
	  grep -E "^signoff: $$check +(pass|fail)$$" $(SIGNOFF_LOGS)/layout-checks.txt >> $(SIGNOFF_SUMMARY) \
	    || printf 'signoff: %-16s %s\n' $$check fail >> $(SIGNOFF_SUMMARY); \
	done
	$(foreach check,$(SIGNOFF_REPORT_CHECKS),$(call signoff_step,$(check),$(STEP_MAKE) $(check)))
	@cat $(SIGNOFF_SUMMARY)
	@if grep -q -E '^signoff: .* (fail|open)$$' $(SIGNOFF_SUMMARY); then \
	  echo "signoff: not signed off"; exit 1; \
	fi
	@echo "signoff: every step passed"

# RELEASE RECORD
# The generated part of the release record, from the run that make signoff
# has just made in this checkout.
RELEASE_RESULTS ?= runs/release_results.rst

.PHONY: release-record
release-record:
	$(PYTHON) scripts/release_record.py --report $(SIGNOFF_RUN_DIR)/report.json --log $(SIGNOFF_LOGS)/signoff-run.log \
	  --summary $(SIGNOFF_SUMMARY) --handoff $(HANDOFF_DIR) --commit $$(git rev-parse --short=12 HEAD) --out $(RELEASE_RESULTS)

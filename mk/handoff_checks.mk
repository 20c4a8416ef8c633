# HAND-OFF CHECKS
# Each view of the hand-off set is held to the routed block that it was
# written from. The checks read the views as they stand and build nothing,
# so a missing view fails them.

HANDOFF_CHECKS_DIR = $(CHECKS_DIR)/handoff
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit
HANDOFF_LEFS = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

# Sign-off's worst slacks, by default from the run that make signoff has
# just made.
SIGNOFF_REPORT ?= $(SIGNOFF_RUN_DIR)/report.json

# The Gray-bus report names the run that it was measured on. By default
# that is the run of the committed hand-off views, so that make signoff
# rebuilds the committed report unchanged. It moves with those views.
RUN_NAME ?= skip_drop

.PHONY: check-timing-model check-abstract check-handoff-sdc
.PHONY: check-timing-model-bad check-abstract-bad check-handoff-sdc-bad

gray-bus: export CHECK_RUN = $(RUN_NAME)

# TIMING MODELS
# Each corner's model against flat timing of the routed netlist, with the
# hand-off parasitics and the constraints that the models were written from.
# Flat timing runs in the router's timer, which takes 10 s for the 3,000
# per-port paths, where the open timer had done 100 of them after seven
# minutes. The model is read by the open timer, as a chip would read it.
timing_model = $(PYTHON) scripts/check_timing_model.py --corner $(1) --model $(2) --top $(DESIGN_TOP) \
  --netlist $(HANDOFF_DIR)/$(DESIGN_TOP).v --spef $(HANDOFF_DIR)/$(DESIGN_TOP).spef --sdc $(VIEWS_SDC) \
  --abstract $(HANDOFF_LEF) --lefs $(HANDOFF_LEFS) --libs $(CORNER_LIBS_$(1)) $(MACRO_LIBS) \
  --clocks $(CLOCK_PORTS) --flat-timer '$(PNR)' --model-timer '$(HANDOFF_OPENROAD)'

check-timing-model:
	@status=0; \
	$(call timing_model,slow,$(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib) --out $(HANDOFF_CHECKS_DIR)/timing_model/slow || status=1; \
	$(call timing_model,fast,$(HANDOFF_DIR)/$(DESIGN_TOP)_fast.lib) --out $(HANDOFF_CHECKS_DIR)/timing_model/fast || status=1; \
	exit $$status

# The check must reject a copy of the slow model whose setup arc of
# fab_req_last is 20 ps late.
BAD_MODEL_DIR = $(HANDOFF_CHECKS_DIR)/timing_model/bad

check-timing-model-bad:
	$(PYTHON) scripts/altered_view.py lib $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib $(BAD_MODEL_DIR)/$(DESIGN_TOP)_slow.lib \
	  --pin fab_req_last --arc setup_rising --shift 20
	@$(call timing_model,slow,$(BAD_MODEL_DIR)/$(DESIGN_TOP)_slow.lib) --out $(BAD_MODEL_DIR) \
	  > $(BAD_MODEL_DIR)/check.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^fault: fab_req_last core_clk setup:' $(BAD_MODEL_DIR)/check.log; then \
	  tail -20 $(BAD_MODEL_DIR)/check.log; echo "check-timing-model-bad: the altered arc was not caught (exit $$status)"; exit 1; \
	fi
	@grep '^fault: fab_req_last' $(BAD_MODEL_DIR)/check.log
	@echo "check-timing-model-bad: rejected"

# ABSTRACT
ABSTRACT_BLOCKED_LAYERS = M1 M2 M3 M4 M5 M6 M7
SUPPLY_PIN_LAYER = M9
abstract_check = $(PYTHON) scripts/check_abstract.py --def $(LAST_DEF) --plan $(FLOORPLAN_DIR)/plan.json \
  --top $(DESIGN_TOP) --signal-layers $(ABSTRACT_BLOCKED_LAYERS) --strap-layer $(SUPPLY_PIN_LAYER)

check-abstract:
	$(abstract_check) --lef $(HANDOFF_LEF) --report $(HANDOFF_CHECKS_DIR)/abstract/abstract.rpt

# The check must reject a copy of the abstract with rx_valid2 moved 0.5 um
# along the north edge.
BAD_ABSTRACT_DIR = $(HANDOFF_CHECKS_DIR)/abstract/bad

check-abstract-bad:
	$(PYTHON) scripts/altered_view.py lef $(HANDOFF_LEF) $(BAD_ABSTRACT_DIR)/$(DESIGN_TOP).lef --pin rx_valid2 --shift 0.5
	@$(abstract_check) --lef $(BAD_ABSTRACT_DIR)/$(DESIGN_TOP).lef --report $(BAD_ABSTRACT_DIR)/abstract.rpt \
	  > $(BAD_ABSTRACT_DIR)/check.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^fault: pin rx_valid2:' $(BAD_ABSTRACT_DIR)/check.log; then \
	  tail -20 $(BAD_ABSTRACT_DIR)/check.log; echo "check-abstract-bad: the moved pin was not caught (exit $$status)"; exit 1; \
	fi
	@grep '^fault: pin rx_valid2' $(BAD_ABSTRACT_DIR)/check.log
	@echo "check-abstract-bad: rejected"

# CONSTRAINTS
# Both modes load in a clean timing session from the hand-off folder alone
# and give sign-off's worst slacks at the slow and fast corners.
#
# The kit's sequential views are read as the run-time copies that the
# hand-off constraints are written with (mk/handoff.mk). The integration
# notes give the same change to the top.
CHECK_SLOW_LIBS = $(ICG_CORNER_LIBS_slow)
CHECK_FAST_LIBS = $(ICG_CORNER_LIBS_fast)

handoff_sdc = $(PYTHON) scripts/check_handoff_sdc.py --top $(DESIGN_TOP) --lefs $(HANDOFF_LEFS) \
  --slow-libs $(CHECK_SLOW_LIBS) --fast-libs $(CHECK_FAST_LIBS) --macro-libs $(MACRO_LIBS) --openroad '$(HANDOFF_OPENROAD)'

check-handoff-sdc: $(ICG_LIBS)
	$(handoff_sdc) --dir $(HANDOFF_DIR) --modes $(foreach mode,$(HANDOFF_MODES),$(mode)=$(DESIGN_TOP)_$(mode)_{corner}.sdc) \
	  --corners slow=SS fast=FF --signoff-report $(SIGNOFF_REPORT) --out $(HANDOFF_CHECKS_DIR)/constraints

# The check must reject an SDC that sources a file from outside its folder
# and one with a misspelt port. Both run on a small netlist of their own.
SDC_CASES = tests/cases/handoff_sdc
BAD_SDC_DIR = $(HANDOFF_CHECKS_DIR)/constraints_bad

check-handoff-sdc-bad: $(filter $(ICG_LIB_DIR)/%,$(CHECK_SLOW_LIBS))
	@mkdir -p $(BAD_SDC_DIR)
	@$(handoff_sdc) --dir $(SDC_CASES) --netlist $(CHECK_CASES)/crossings.v --spef $(SDC_CASES)/$(DESIGN_TOP).spef \
	  --modes outside=outside_source.sdc misspelt=misspelt_port.sdc --corners slow=SS \
	  --signoff-report $(SDC_CASES)/report.json --out $(BAD_SDC_DIR) > $(BAD_SDC_DIR)/check.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^fault: outside slow: .*outside the hand-off folder' $(BAD_SDC_DIR)/check.log \
	  || ! grep -q "^fault: misspelt slow: .*port 'tx_clkk' not found" $(BAD_SDC_DIR)/check.log; then \
	  tail -20 $(BAD_SDC_DIR)/check.log; echo "check-handoff-sdc-bad: a bad SDC was not caught (exit $$status)"; exit 1; \
	fi
	@grep '^fault:' $(BAD_SDC_DIR)/check.log
	@echo "check-handoff-sdc-bad: rejected"

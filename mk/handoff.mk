# HAND-OFF VIEWS
# The abstract, a timing model for each corner, the shift mode's constraints
# and the pin order are written from the last database, that of the ECO
# stage, and its parasitics. With copies of its GDS, netlist, SPEF and
# functional constraints they make up the hand-off folder.

HANDOFF_DIR ?= $(FLOW_DIR)/handoff
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_SDC = $(VIEWS_DIR)/$(DESIGN_TOP)_views.sdc
HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN_TOP).lef
HANDOFF_LIBS = $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_fast.lib
HANDOFF_SHIFT_SDC = $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc
HANDOFF_PINS = $(HANDOFF_DIR)/$(DESIGN_TOP)_pins.csv
HANDOFF_COPIES = $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.gds .v .spef .sdc)
HANDOFF_GRAY = $(HANDOFF_DIR)/$(DESIGN_TOP)_gray_bus.txt

VIEWS_ENV = FLOW_SCRIPTS=flow DESIGN_TOP=$(DESIGN_TOP) START_DB=$(LAST_DB) OUT_DIR=$(HANDOFF_DIR)
CORNER_LIBS_slow = $(SLOW_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS)

.PHONY: handoff

handoff: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SHIFT_SDC) $(HANDOFF_PINS) $(HANDOFF_COPIES) $(HANDOFF_GRAY)
	@ls -l $^

# INPUT STAMPS
$(VIEWS_DIR)/abstract.sha256: $(LAST_DB) flow/views.tcl flow/abstract_keepout.py $(FLOORPLAN_DIR)/plan.json FORCE
	$(call stamp,abstract)

$(VIEWS_DIR)/slow.sha256 $(VIEWS_DIR)/fast.sha256: $(VIEWS_DIR)/%.sha256: $(LAST_DB) $(LAST_SPEF) $(VIEWS_SDC) \
    flow/views.tcl flow/checks.tcl FORCE
	$(call stamp,$(CORNER_LIBS_$*) $(MACRO_LIBS))

$(VIEWS_DIR)/shift.sha256: $(LAST_DB) $(LAST_SPEF) $(SHIFT_SDC) flow/views.tcl flow/checks.tcl FORCE
	$(call stamp,$(SLOW_LIBS) $(MACRO_LIBS))

$(VIEWS_DIR)/pins.sha256: $(LAST_DEF) flow/pin_order.py FORCE
	$(call stamp,pins)

# CONSTRAINTS FOR THE TIMING MODELS
# A copy of the functional constraints without set_driving_cell. The rule
# fails if one is left, for example inside a block.
$(VIEWS_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n '^[^#]*set_driving_cell' $@; then rm $@; echo "handoff: set_driving_cell left in $@"; exit 1; fi

# ABSTRACT
# The router's abstract blocks every layer over the whole block. The
# reference PLL's keep-out is then cut out of those obstructions, so the
# chip can place the PLL there.
$(HANDOFF_LEF): $(VIEWS_DIR)/abstract.sha256
	@mkdir -p $(HANDOFF_DIR)
	$(VIEWS_ENV) OUT_DIR=$(VIEWS_DIR) VIEW=abstract \
	$(PNR) -log $(VIEWS_DIR)/abstract.log flow/views.tcl > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	$(PYTHON) flow/abstract_keepout.py --lef $(VIEWS_DIR)/$(DESIGN_TOP).lef --plan $(FLOORPLAN_DIR)/plan.json --out $@

# TIMING MODELS
# Each corner is written by a run of its own.
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_DIR)/%.sha256
	@mkdir -p $(HANDOFF_DIR)
	$(VIEWS_ENV) VIEW=$* VIEW_LIBS='$(CORNER_LIBS_$*)' MACRO_LIBS='$(MACRO_LIBS)' VIEW_SDC=$(VIEWS_SDC) \
	SPEF=$(LAST_SPEF) RC_SETTINGS=$(RC_SETTINGS) \
	$(PNR) -log $(VIEWS_DIR)/$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }

# SHIFT CONSTRAINTS
$(HANDOFF_SHIFT_SDC): $(VIEWS_DIR)/shift.sha256
	@mkdir -p $(HANDOFF_DIR)
	$(VIEWS_ENV) VIEW=shift VIEW_LIBS='$(SLOW_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' VIEW_SDC=$(SHIFT_SDC) \
	SPEF=$(LAST_SPEF) RC_SETTINGS=$(RC_SETTINGS) \
	$(PNR) -log $(VIEWS_DIR)/shift.log flow/views.tcl > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/shift.log; exit 1; }

# PIN ORDER
$(HANDOFF_PINS): $(VIEWS_DIR)/pins.sha256
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) flow/pin_order.py --def $(LAST_DEF) --out $@

# LAST VIEWS
# The functional constraints as written name the slow corner's library in
# set_driving_cell, which stops a fast-corner session, so the copy names
# the cell alone.
$(filter-out %.sdc,$(HANDOFF_COPIES)): $(HANDOFF_DIR)/%: $(ECO_DIR)/%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).sdc: $(ECO_DIR)/$(DESIGN_TOP).sdc
	@mkdir -p $(HANDOFF_DIR)
	sed -E '/^set_driving_cell/s/ -library [^ ]+//' $< > $@
	@if grep -n '^set_driving_cell.* -library ' $@; then rm $@; echo "handoff: library left in $@"; exit 1; fi

# GRAY-BUS REPORT
$(HANDOFF_GRAY): $(LAST_DEF) $(LAST_SPEF) scripts/gray_bus.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(MAKE) gray-bus
	cp $(CHECKS_DIR)/gray_bus/gray_bus.txt $@

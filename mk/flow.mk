include flow/config.mk

DESIGN_JSON ?= design.json
FUNC_SDC ?= constraints/hds_slice_func.sdc
SHIFT_SDC ?= constraints/hds_slice_shift.sdc
SIGNOFF_CONFIG ?= signoff/hds_slice.toml
OPENROAD ?= openroad
CLOCK_PORTS = core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk

RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
FLOORPLAN_DIR = $(FLOW_DIR)/floorplan
FLOORPLAN_DEF = $(FLOORPLAN_DIR)/$(DESIGN_TOP).def
PLACE_DIR = $(FLOW_DIR)/place
PLACE_NETLIST = $(PLACE_DIR)/$(DESIGN_TOP).v
FLOW_SCRIPTS = flow/load.tcl flow/checks.tcl

FLOW_ENV = FLOW_SCRIPTS=flow DESIGN_TOP=$(DESIGN_TOP) TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' \
  MACRO_LEFS='$(MACRO_LEFS)' SLOW_LIBS='$(SLOW_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' \
  FUNC_SDC=$(FUNC_SDC) TRACKS=$(TRACKS) RC_SETTINGS=$(RC_SETTINGS) PLACE_SITE=$(PLACE_SITE) \
  TAP_CELL=$(TAP_CELL) TAP_DISTANCE=$(TAP_DISTANCE) MAIN_STRAP_PITCH=$(MAIN_STRAP_PITCH) \
  MAIN_STRAP_OFFSET=$(MAIN_STRAP_OFFSET) MAIN_STRAP_WIDTH=$(MAIN_STRAP_WIDTH) MAIN_STRAP_SPACING=$(MAIN_STRAP_SPACING) \
  SCAN_FLOP_MAP='$(SCAN_FLOP_MAP)' SCAN_CHAINS=$(SCAN_CHAINS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
  CLOCK_LAYERS=$(CLOCK_LAYERS) PLACE_DENSITY=$(PLACE_DENSITY) MAX_FANOUT=$(MAX_FANOUT) PORT_BUFFER=$(PORT_BUFFER) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  LINK_BAND_DEPTH=$(LINK_BAND_DEPTH) BUS_BOX='$(BUS_BOX)' MACRO_HALO=$(MACRO_HALO) PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN)

.PHONY: floorplan early check-floorplan check-floorplan-bad check-floorplan-routed check-floorplan-routed-bad \
  picture picture-route FORCE
FORCE:

# INPUT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and not on new dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

$(SYN_DIR)/inputs.sha256: $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS))

$(FLOORPLAN_DIR)/inputs.sha256: $(SYN_NETLIST) $(FUNC_SDC) flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl \
    flow/scan_swap.tcl $(FLOW_SCRIPTS) flow/config.mk FORCE
	$(call stamp,$(FLOOR_OPTIONS))

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DEF) $(FUNC_SDC) flow/place.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/gray_groups.tcl $(FLOW_SCRIPTS) \
    flow/config.mk FORCE
	$(call stamp,$(SLOW_LIBS))

$(EQUIV_DIR)/inputs.sha256: $(PLACE_DEF) $(PLACE_NETLIST) $(RTL_FILES) tools/equivalence_job.py FORCE
	$(call stamp,$(SLOW_LIBS) $(MACRO_LIBS))

# FLOORPLAN
FLOOR_OPTIONS = --utilization $(CORE_UTILIZATION) --aspect $(CORE_ASPECT) --core $(CORE_SIZE) --margin $(CORE_MARGIN) \
  --keepout $(KEEPOUT_SIZE) --halo $(MACRO_HALO) --channel $(SRAM_CHANNEL) --side-channel $(SIDE_CHANNEL) \
  --pair-gap $(PAIR_GAP) --row-gap $(ROW_GAP) --maptable-east $(MAPTABLE_EAST) \
  --south-band $(SOUTH_BAND) --west-band $(WEST_BAND) --north-band $(NORTH_BAND) \
  --bump-pitch $(BUMP_PITCH) --bump-pad $(BUMP_PAD) --strap-pitch $(MAIN_STRAP_PITCH) --strap-offset $(MAIN_STRAP_OFFSET) \
  --strap-width $(MAIN_STRAP_WIDTH) --strap-spacing $(MAIN_STRAP_SPACING) \
  --tap-cell $(TAP_CELL) --tap-distance $(TAP_DISTANCE) --pin-layers $(PIN_LAYERS) --scan-map $(SCAN_FLOP_MAP)

floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): $(FLOORPLAN_DIR)/inputs.sha256
	$(PYTHON) flow/floorplan.py --netlist $(SYN_NETLIST) --top $(DESIGN_TOP) --lef $(SC_LEFS) $(MACRO_LEFS) \
	  --macros $(MACROS) $(FLOOR_OPTIONS) --out $(FLOORPLAN_DIR)
	$(FLOW_ENV) NETLIST=$(SYN_NETLIST) PLAN_TCL=$(FLOORPLAN_DIR)/plan.tcl OUT_DIR=$(FLOORPLAN_DIR) \
	$(PNR) -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -40 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan):' $(FLOORPLAN_DIR)/floorplan.log

# The floorplan run writes its plan beside the DEF.
$(FLOORPLAN_DIR)/plan.json: $(FLOORPLAN_DEF)

# PICTURE
picture: $(PLACE_DIR)/$(DESIGN_TOP).png

$(PLACE_DIR)/$(DESIGN_TOP).png: $(PLACE_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	DEF=$(PLACE_DEF) IMAGE=$(PLACE_DIR)/full.png $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	convert $(PLACE_DIR)/full.png -resize 600x -colors 64 $@

# EARLY SIGN-OFF
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff_early

# FLOORPLAN CHECK
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
CHECK_FLOORPLAN_INPUTS = --plan $(FLOORPLAN_DIR)/plan.json --report $(FLOORPLAN_DIR)/floorplan.rpt \
  --config flow/config.mk --limits signoff/hds_slice.limits.toml --signoff $(SIGNOFF_CONFIG)
BAD_FLOORPLAN = tests/cases/floorplan_bad
BAD_ROUTED_FLOORPLAN = tests/cases/floorplan_routed_bad

check-floorplan: $(PLACE_DEF)
	$(CHECK_FLOORPLAN) --def $(PLACE_DEF) $(CHECK_FLOORPLAN_INPUTS) --chains $(PLACE_DIR)/scan_chains.json

# The check must reject a floorplan that breaks every rule.
check-floorplan-bad:
	@if $(CHECK_FLOORPLAN) --def $(BAD_FLOORPLAN)/hds_slice.def --plan $(BAD_FLOORPLAN)/plan.json \
	  --report $(BAD_FLOORPLAN)/floorplan.rpt --config $(BAD_FLOORPLAN)/config.mk; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi

# The routed bad case must fail with exit status 1 and report each fault
# that its faults.txt lists, so a parse error does not count as a catch.
check-floorplan-routed-bad:
	@mkdir -p $(BUILD)/floorplan_routed_bad
	@$(CHECK_FLOORPLAN) --def $(BAD_ROUTED_FLOORPLAN)/hds_slice.def --plan $(BAD_ROUTED_FLOORPLAN)/plan.json \
	  --report $(BAD_ROUTED_FLOORPLAN)/floorplan.rpt --config $(BAD_ROUTED_FLOORPLAN)/config.mk \
	  --signoff $(BAD_ROUTED_FLOORPLAN)/power.toml --chains $(BAD_ROUTED_FLOORPLAN)/scan_chains.json --routed \
	  > $(BUILD)/floorplan_routed_bad/check.txt; \
	status=$$?; \
	if [ $$status -ne 1 ]; then cat $(BUILD)/floorplan_routed_bad/check.txt; \
	  echo "check_floorplan ended with status $$status on the bad routed layout, not 1"; exit 1; fi; \
	missed=0; \
	while IFS= read -r line; do \
	  grep -qF -- "FAIL $$line" $(BUILD)/floorplan_routed_bad/check.txt || { echo "not reported: $$line"; missed=1; }; \
	done < $(BAD_ROUTED_FLOORPLAN)/faults.txt; \
	if [ $$missed -ne 0 ]; then exit 1; fi; \
	echo "check_floorplan reported all $$(wc -l < $(BAD_ROUTED_FLOORPLAN)/faults.txt) faults of the bad routed layout"

# CLOCK TREE, ROUTING AND FINAL VIEWS
# Each stage starts from the database of the stage before. The later
# stages time both corners.
CTS_DIR ?= $(FLOW_DIR)/cts
GRT_DIR ?= $(FLOW_DIR)/grt
ROUTE_DIR ?= $(FLOW_DIR)/route
FINAL_DIR ?= $(FLOW_DIR)/final
PLACE_DB = $(PLACE_DIR)/$(DESIGN_TOP).odb
CTS_DB = $(CTS_DIR)/$(DESIGN_TOP).odb
GRT_DB = $(GRT_DIR)/$(DESIGN_TOP).odb
ROUTE_DB = $(ROUTE_DIR)/$(DESIGN_TOP).odb
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_TOP).gds
LATE_SCRIPTS = $(FLOW_SCRIPTS) flow/report.tcl flow/modes.tcl flow/route_procs.tcl $(SHIFT_SDC)

RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
LATE_ENV = $(FLOW_ENV) SHIFT_SDC=$(SHIFT_SDC) FAST_LIBS='$(FAST_LIBS)' HOLD_MARGIN=$(HOLD_MARGIN) SRAM_HOLD_UNCERTAINTY=$(SRAM_HOLD_UNCERTAINTY) PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
  CTS_BUFFERS='$(CTS_BUFFERS)' CTS_MAX_SKEW=$(CTS_MAX_SKEW) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
  CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) SCAN_ORDER_SKEW=$(SCAN_ORDER_SKEW) ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) FILL_CELLS='$(FILL_CELLS)' \
  RCX_RULES=$(RCX_RULES)

.PHONY: cts grt route final

$(PLACE_DB): $(PLACE_DEF)

$(CTS_DIR)/inputs.sha256: $(PLACE_DB) $(FUNC_SDC) flow/cts.tcl flow/scan_reorder.tcl flow/scan_procs.tcl $(LATE_SCRIPTS) FORCE
	$(call stamp,$(LATE_ENV))

$(GRT_DIR)/inputs.sha256: $(CTS_DB) $(FUNC_SDC) flow/grt.tcl $(LATE_SCRIPTS) FORCE
	$(call stamp,$(LATE_ENV))

$(ROUTE_DIR)/inputs.sha256: $(GRT_DB) $(FUNC_SDC) flow/route.tcl $(LATE_SCRIPTS) FORCE
	$(call stamp,$(LATE_ENV))

$(FINAL_DIR)/inputs.sha256: $(ROUTE_DB) $(FUNC_SDC) flow/final.tcl flow/stream.py $(LATE_SCRIPTS) FORCE
	$(call stamp,$(LATE_ENV))

# One rule runs a stage script on the database of the stage before.
define stage
$(1): $$($(2)_DIR)/$$(DESIGN_TOP).odb
$$($(2)_DIR)/$$(DESIGN_TOP).odb: $$($(2)_DIR)/inputs.sha256
	$$(LATE_ENV) START_DB=$(3) OUT_DIR=$$($(2)_DIR) \
	$$(PNR) -log $$($(2)_DIR)/$(1).log flow/$(1).tcl > /dev/null \
	  || { tail -40 $$($(2)_DIR)/$(1).log; rm -f $$@; exit 1; }
	@cat $$($(2)_DIR)/timing.rpt
endef
$(eval $(call stage,cts,CTS,$(PLACE_DB)))
$(eval $(call stage,grt,GRT,$(CTS_DB)))
$(eval $(call stage,route,ROUTE,$(GRT_DB)))

# FINAL VIEWS
# The router's database is extracted and timed at both corners, and the
# GDS is the DEF merged with the cells' layouts. The macros have no
# layout and stay as their abstracts. The target goes on through the ECO
# stage below, whose GDS is the last.
final: $(FINAL_GDS)

$(FINAL_DEF): $(FINAL_DIR)/inputs.sha256
	$(LATE_ENV) START_DB=$(ROUTE_DB) OUT_DIR=$(FINAL_DIR) \
	$(PNR) -log $(FINAL_DIR)/final.log flow/final.tcl > /dev/null \
	  || { tail -40 $(FINAL_DIR)/final.log; rm -f $@; exit 1; }
	@cat $(FINAL_DIR)/timing.rpt

$(FINAL_GDS): $(FINAL_DEF)
	klayout -zz -r flow/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' -rd cells='$(CELL_GDS)' -rd empty='fakeram.*' \
	  -rd def_file=$(FINAL_DEF) -rd top=$(DESIGN_TOP) -rd out=$@ > $(FINAL_DIR)/stream.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/stream.log; rm -f $@; exit 1; }

# ROUTED FLOORPLAN CHECK
# The routed layout is held to the same rules, with the chains in the
# order that the clock tree stage wrote. A later stage can point
# ROUTED_CHECK_DEF at its own DEF.
ROUTED_CHECK_DEF ?= $(LAST_DEF)

check-floorplan-routed: $(ROUTED_CHECK_DEF)
	$(CHECK_FLOORPLAN) --def $(ROUTED_CHECK_DEF) $(CHECK_FLOORPLAN_INPUTS) --chains $(CTS_DIR)/scan_chains.json --routed

# ECO
# Repair after routing starts from the router's database and the final
# stage's parasitics. An unchanged layout keeps the final stage's views, so
# the GDS is then a copy too. The LAST_ names give the layout that sign-off
# and the hand-off read.
ECO_DIR ?= $(FLOW_DIR)/eco
FINAL_NETLIST ?= $(FINAL_DIR)/$(DESIGN_TOP).v
FINAL_SPEF ?= $(FINAL_DIR)/$(DESIGN_TOP).spef
FINAL_SDC = $(FINAL_DIR)/$(DESIGN_TOP).sdc
ECO_DB = $(ECO_DIR)/$(DESIGN_TOP).odb
ECO_DEF = $(ECO_DIR)/$(DESIGN_TOP).def
ECO_GDS = $(ECO_DIR)/$(DESIGN_TOP).gds
ECO_VIEWS = $(addprefix $(ECO_DIR)/$(DESIGN_TOP),.v .spef .sdc)
LAST_DB = $(ECO_DB)
LAST_DEF = $(ECO_DEF)
LAST_GDS = $(ECO_GDS)
LAST_NETLIST = $(ECO_DIR)/$(DESIGN_TOP).v
LAST_SPEF = $(ECO_DIR)/$(DESIGN_TOP).spef
LAST_SDC = $(ECO_DIR)/$(DESIGN_TOP).sdc

ECO_ENV = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SRAM_HOLD_UNCERTAINTY=$(ECO_SRAM_HOLD_UNCERTAINTY) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
  ECO_REPAIR_OPTIONS='$(ECO_REPAIR_OPTIONS)' ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)'

.PHONY: eco

eco final: $(LAST_GDS)

$(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_SDC): $(FINAL_DEF)
$(ECO_VIEWS) $(ECO_DB): $(ECO_DEF)

$(ECO_DIR)/inputs.sha256: $(ROUTE_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_SDC) $(FUNC_SDC) \
    flow/eco.tcl $(LATE_SCRIPTS) FORCE
	$(call stamp,$(LATE_ENV) $(ECO_ENV))

$(ECO_DEF): $(ECO_DIR)/inputs.sha256
	$(LATE_ENV) $(ECO_ENV) START_DB=$(ROUTE_DB) START_SPEF=$(FINAL_SPEF) FINAL_DIR=$(FINAL_DIR) OUT_DIR=$(ECO_DIR) \
	$(PNR) -log $(ECO_DIR)/eco.log flow/eco.tcl > /dev/null \
	  || { tail -40 $(ECO_DIR)/eco.log; exit 1; }
	@grep '^eco:' $(ECO_DIR)/eco.log
	@cat $(ECO_DIR)/timing.rpt

$(ECO_GDS): $(ECO_DEF) $(FINAL_GDS)
	if cmp -s $(ECO_DEF) $(FINAL_DEF); then cp $(FINAL_GDS) $@; else \
	klayout -zz -r flow/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' -rd cells='$(CELL_GDS)' -rd empty='fakeram.*' \
	  -rd def_file=$(ECO_DEF) -rd top=$(DESIGN_TOP) -rd out=$@ > $(ECO_DIR)/stream.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/stream.log; exit 1; }; fi

# ROUTED PICTURE
picture-route: $(FINAL_DIR)/$(DESIGN_TOP).png

$(FINAL_DIR)/$(DESIGN_TOP).png: $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' WIRES=1 \
	DEF=$(FINAL_DEF) IMAGE=$(FINAL_DIR)/full.png $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	convert $(FINAL_DIR)/full.png -resize 600x -colors 64 $@

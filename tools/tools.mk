# TOOL BINDINGS
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy
THREADS ?= 8
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# The router opens every file it writes with a comment line that gives its
# name, version and source hash. The hand-off rules replace that line in
# the views that are committed, which then name neither tool nor version.
PNR_BANNER = generated-by: $(PNR_TOOL)

DESIGN_TOP ?= hds_slice
SYN_DIR ?= $(BUILD)/syn
FLOW_DIR ?= $(BUILD)/flow
SYN_NETLIST = $(SYN_DIR)/$(DESIGN_TOP).v
PLACE_DEF = $(FLOW_DIR)/place/$(DESIGN_TOP).def
EQUIV_DIR = $(FLOW_DIR)/eqcheck

.PHONY: synth place eqcheck equivalence

# SYNTHESIS
synth: $(SYN_NETLIST)

$(SYN_NETLIST): $(SYN_DIR)/inputs.sha256
	@mkdir -p $(SYN_DIR)/stages
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) > $(SYN_DIR)/files.f
	SYNTH_OUT=$(SYN_DIR) SYNTH_FILES=$(SYN_DIR)/files.f SYNTH_SDC=$(FUNC_SDC) DESIGN_TOP=$(DESIGN_TOP) \
	THREADS=$(THREADS) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_LIBS='$(SYNTH_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(SYNTH_TOOL) --run-record $(SYN_DIR)/run.json tools/synth.tcl > $(SYN_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYN_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SDC-00' $(SYN_DIR)/synth.log || true

# PLACEMENT
place: $(PLACE_DEF)

$(PLACE_DEF): $(FLOW_DIR)/place/inputs.sha256
	$(FLOW_ENV) OUT_DIR=$(FLOW_DIR)/place FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	$(PNR) -log $(FLOW_DIR)/place/place.log flow/place.tcl > /dev/null \
	  || { tail -40 $(FLOW_DIR)/place/place.log; exit 1; }
	@cat $(FLOW_DIR)/place/timing.rpt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved build folder with its inputs one level below.
# The scan outputs are taken off both designs and scan_en is held low.
equivalence eqcheck: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/pass; mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/reference.findings \
	  -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp -r $(SYN_DIR)/stages $(EQUIV_DIR)/in/stages
	$(PYTHON) tools/equivalence_job.py --top $(DESIGN_TOP) --libs $(SLOW_LIBS) $(MACRO_LIBS) \
	  --clocks $(CLOCK_PORTS) --threads $(THREADS) --netlist $(PLACE_NETLIST) --copy $(EQUIV_DIR)/in/netlist.v \
	  > $(EQUIV_DIR)/job.yaml
	cd $(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 eqcheck.log; exit 1; }
	@tail -5 $(EQUIV_DIR)/eqcheck.log
	@touch $@

# ECO OPTIONS
# The router's own repair options after routing: routed cells stay where
# they are, and hold is repaired only at the endpoints that miss.
ECO_REPAIR_OPTIONS = -skip_cell_moves
ECO_HOLD_OPTIONS = -hold_missed_only -skip_cell_moves

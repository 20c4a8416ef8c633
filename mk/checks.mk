# PROJECT CHECKS

CHECKS_DIR = $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_CASES = tests/cases/checks
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit
SIMULATE ?= tools/simulate

# Each check takes the latest layout that carries what it measures, and the
# last layout, that of the ECO stage, comes with its extracted parasitics.
ROUTE_DEF ?= $(ROUTE_DIR)/$(DESIGN_TOP).def
ROUTE_NETLIST ?= $(ROUTE_DIR)/$(DESIGN_TOP).v
CTS_DEF ?= $(CTS_DIR)/$(DESIGN_TOP).def
CTS_NETLIST ?= $(CTS_DIR)/$(DESIGN_TOP).v
GRAY_BUS_DEF ?= $(firstword $(wildcard $(LAST_DEF) $(ROUTE_DEF)) $(PLACE_DEF))
SLVT_DEF ?= $(firstword $(wildcard $(LAST_DEF) $(ROUTE_DEF)) $(PLACE_DEF))
CLOCK_DEF ?= $(firstword $(wildcard $(LAST_DEF) $(ROUTE_DEF)) $(CTS_DEF))
SCAN_NETLIST ?= $(firstword $(wildcard $(LAST_NETLIST) $(ROUTE_NETLIST) $(CTS_NETLIST)) $(PLACE_NETLIST))
# The clock tree stage orders the chains again and writes its own chain file.
SCAN_CHAIN_FILE ?= $(if $(filter $(PLACE_NETLIST),$(SCAN_NETLIST)),$(PLACE_DIR),$(CTS_DIR))/scan_chains.json
RESET_X_NETLIST ?= $(firstword $(wildcard $(LAST_NETLIST) $(ROUTE_NETLIST) $(PLACE_NETLIST)) $(SYN_NETLIST))
spef_of = $(if $(filter $(LAST_DEF),$(1)),$(LAST_SPEF))

CHECK_ENV = CHECK_TOP=$(DESIGN_TOP) CHECK_LEFS='$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' CHECK_SDC='$(FUNC_SDC)' \
  CHECK_RC_SCRIPT=$(RC_SETTINGS) CHECK_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
SLOW_CORNER = CHECK_CORNER=slow CHECK_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)'
FAST_CORNER = CHECK_CORNER=fast CHECK_LIBS='$(FAST_LIBS) $(MACRO_LIBS)'

CELL_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v
MACRO_MODELS = $(sort $(wildcard rtl/models/*.sv))

# The logs keep the router's messages, and only the check's own lines are shown.
SHOW_LOG = grep -v -e '^\[' -e '^OpenROAD ' -e '^Features included' -e 'license'

.PHONY: gray-bus clock-report slvt-share scan-shift reset-x checks-selftest

# GRAY POINTER BUSES
# The report names the layout by the first 12 digits of the SHA-256 of its
# DEF and SPEF together.
gray-bus:
	@mkdir -p $(CHECKS_DIR)/gray_bus
	@echo "gray-bus: $(GRAY_BUS_DEF)"
	@$(CHECK_ENV) $(SLOW_CORNER) CHECK_DEF=$(GRAY_BUS_DEF) CHECK_SPEF=$(call spef_of,$(GRAY_BUS_DEF)) \
	  CHECK_LAYOUT_HASH=$$(cat $(GRAY_BUS_DEF) $(call spef_of,$(GRAY_BUS_DEF)) | sha256sum | cut -c1-12) \
	  CHECK_OUT=$(CHECKS_DIR)/gray_bus \
	  $(CHECK_OPENROAD) scripts/gray_bus.tcl > $(CHECKS_DIR)/gray_bus/gray_bus.log 2>&1 \
	  || { $(SHOW_LOG) $(CHECKS_DIR)/gray_bus/gray_bus.log; exit 1; }
	@$(SHOW_LOG) $(CHECKS_DIR)/gray_bus/gray_bus.log

# CLOCK TREES
# Both corners run before the verdict, so one report shows every miss.
clock-report:
	@mkdir -p $(CHECKS_DIR)/clock_report
	@echo "clock-report: $(CLOCK_DEF)"
	@status=0; \
	$(CHECK_ENV) $(SLOW_CORNER) CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(call spef_of,$(CLOCK_DEF)) \
	  CHECK_OUT=$(CHECKS_DIR)/clock_report \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECKS_DIR)/clock_report/slow.log 2>&1 || status=1; \
	$(SHOW_LOG) $(CHECKS_DIR)/clock_report/slow.log; \
	$(CHECK_ENV) $(FAST_CORNER) CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(call spef_of,$(CLOCK_DEF)) \
	  CHECK_OUT=$(CHECKS_DIR)/clock_report \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECKS_DIR)/clock_report/fast.log 2>&1 || status=1; \
	$(SHOW_LOG) $(CHECKS_DIR)/clock_report/fast.log; \
	exit $$status

# THRESHOLD FLAVOURS
slvt-share:
	@mkdir -p $(CHECKS_DIR)/slvt_share
	@echo "slvt-share: $(SLVT_DEF)"
	@CHECK_TOP=$(DESIGN_TOP) CHECK_LEFS='$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' CHECK_DEF=$(SLVT_DEF) \
	  CHECK_OUT=$(CHECKS_DIR)/slvt_share $(CHECK_OPENROAD) scripts/slvt_share.tcl \
	  > $(CHECKS_DIR)/slvt_share/slvt_share.log 2>&1 \
	  || { $(SHOW_LOG) $(CHECKS_DIR)/slvt_share/slvt_share.log; exit 1; }
	@$(SHOW_LOG) $(CHECKS_DIR)/slvt_share/slvt_share.log

# SIMULATIONS
$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@ --lef $(SC_LEFS)

scan-shift: $(CELL_MODELS)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) --top $(DESIGN_TOP) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --simulator '$(SIMULATE)' --out $(CHECKS_DIR)/scan_shift

# The RTL and a netlist both run, so one report shows every unknown output.
reset-x: $(CELL_MODELS)
	@status=0; \
	$(PYTHON) scripts/reset_x.py --label rtl --design $(RTL_FILES) --models $(CELL_MODELS) $(MACRO_MODELS) \
	  --simulator '$(SIMULATE)' --out $(CHECKS_DIR)/reset_x || status=1; \
	$(PYTHON) scripts/reset_x.py --label netlist --design $(RESET_X_NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) \
	  --simulator '$(SIMULATE)' --out $(CHECKS_DIR)/reset_x || status=1; \
	exit $$status

# SELF-TEST
# Every check runs on an input of its own that it must reject: a measured
# miss exits 1 and a missing input exits 2, and any other outcome fails here.
SELFTEST_DIR = $(CHECKS_DIR)/selftest
CASE_ENV = $(CHECK_ENV) $(SLOW_CORNER) CHECK_SDC=$(CHECK_CASES)/crossings.sdc CHECK_NETLIST=$(CHECK_CASES)/crossings.v

define expect_exit
	@mkdir -p $(SELFTEST_DIR); \
	$(2) > $(SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne $(3) ]; then \
	  echo "checks-selftest: $(1) exited $$status, not $(3)"; tail -20 $(SELFTEST_DIR)/$(1).log; exit 1; \
	fi; \
	echo "checks-selftest: $(1) rejected, exit $$status"
endef

checks-selftest: $(CELL_MODELS)
	$(call expect_exit,gray-bus-spread,$(CASE_ENV) CHECK_OUT=$(SELFTEST_DIR)/gray_bus \
	  $(CHECK_OPENROAD) scripts/gray_bus.tcl,1)
	$(call expect_exit,gray-bus-no-layout,$(CHECK_ENV) $(SLOW_CORNER) CHECK_DEF=$(CHECK_CASES)/absent.def \
	  CHECK_OUT=$(SELFTEST_DIR)/gray_bus $(CHECK_OPENROAD) scripts/gray_bus.tcl,2)
	$(call expect_exit,clock-report-skew,$(CASE_ENV) CHECK_OUT=$(SELFTEST_DIR)/clock_report \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl,1)
	$(call expect_exit,clock-report-no-constraints,$(CASE_ENV) CHECK_SDC=$(CHECK_CASES)/absent.sdc \
	  CHECK_OUT=$(SELFTEST_DIR)/clock_report $(CHECK_OPENROAD) scripts/clock_report.tcl,2)
	$(call expect_exit,slvt-share-heavy,CHECK_TOP=$(DESIGN_TOP) CHECK_LEFS='$(TECH_LEF) $(SC_LEFS)' \
	  CHECK_DEF=$(CHECK_CASES)/slvt_heavy.def CHECK_OUT=$(SELFTEST_DIR)/slvt_share \
	  $(CHECK_OPENROAD) scripts/slvt_share.tcl,1)
	$(call expect_exit,slvt-share-no-layout,CHECK_TOP=$(DESIGN_TOP) CHECK_LEFS='$(TECH_LEF) $(SC_LEFS)' \
	  CHECK_DEF=$(CHECK_CASES)/absent.def CHECK_OUT=$(SELFTEST_DIR)/slvt_share \
	  $(CHECK_OPENROAD) scripts/slvt_share.tcl,2)
	$(call expect_exit,scan-shift-broken-chain,$(PYTHON) scripts/scan_shift.py \
	  --netlist $(CHECK_CASES)/scan_broken.v --chains $(CHECK_CASES)/scan_broken.json \
	  --models $(CELL_MODELS) --simulator '$(SIMULATE)' --out $(SELFTEST_DIR)/scan_shift,1)
	$(call expect_exit,scan-shift-no-chains,$(PYTHON) scripts/scan_shift.py \
	  --netlist $(CHECK_CASES)/scan_broken.v --chains $(CHECK_CASES)/absent.json \
	  --models $(CELL_MODELS) --simulator '$(SIMULATE)' --out $(SELFTEST_DIR)/scan_shift,2)
	$(call expect_exit,reset-x-unreset-ready,$(PYTHON) scripts/reset_x.py --label case \
	  --design $(CHECK_CASES)/reset_x_unreset.sv --models $(CELL_MODELS) \
	  --simulator '$(SIMULATE)' --out $(SELFTEST_DIR)/reset_x,1)
	$(call expect_exit,reset-x-no-simulator,$(PYTHON) scripts/reset_x.py --label case \
	  --design $(CHECK_CASES)/reset_x_unreset.sv --models $(CELL_MODELS) \
	  --simulator absent-simulator --out $(SELFTEST_DIR)/reset_x,2)

# CELL COUNT
# Standard cells and their area in the last layout, without fill, taps and
# macros, as the run table gives them.
.PHONY: cell-count
cell-count:
	$(PYTHON) scripts/cell_count.py --def $(LAST_DEF) --lef $(SC_LEFS) $(MACRO_LEFS)

# CELLS BY UNIT
# The two size tables of the integration notes, from synthesis and the
# final layout.
.PHONY: unit-size
unit-size:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/unit_size.py --synthesis $(SYN_NETLIST) --registers $(SYN_DIR)/registers.tsv \
	  --cells $(SYN_DIR)/cells.rpt --layout $(FINAL_NETLIST) --out $(CHECKS_DIR)/unit_size.rst

# TESTBENCH

TB_DIR = $(BUILD)/tb
TB_TOP = hds_slice_tb
TB_FILES = tb/hds_tb_pkg.sv tb/hds_channel_check.sv tb/hds_lane_tx.sv tb/hds_tx_monitor.sv \
  tb/hds_link_partner.sv tb/hds_fabric_model.sv tb/hds_memory_model.sv tb/hds_slice_tb.sv
TB_PACKAGES = $(sort $(wildcard rtl/*_pkg.sv))
TB_MODELS = $(sort $(wildcard rtl/models/*.sv))
TB_RTL ?= $(if $(wildcard design.json),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json),\
  $(TB_PACKAGES) $(filter-out $(TB_PACKAGES),$(sort $(wildcard rtl/*.sv)))) $(TB_MODELS)
TB_BINARY = $(TB_DIR)/obj/V$(TB_TOP)

# The clock gate cell of the RTL has no model that Verilator reads, so the build writes a
# behavioral one (latch open while the clock is low).
TB_CELLS = $(TB_DIR)/cells/ICGx2_ASAP7_75t_L.v

$(TB_CELLS):
	@mkdir -p $(@D)
	@printf '%s\n' 'module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg open_enable;' \
	  '  always @(CLK or ENA or SE) if (!CLK) open_enable = ENA | SE;' \
	  '  assign GCLK = CLK & open_enable;' 'endmodule' > $@
TB_THREADS ?= 4

# One run per entry; a colon separates a test's plusargs.
TB_RUNS = test=workload test=resets:seed=3 test=ppm_skew:seed=5 test=tx_phase:seed=7 test=ecc \
  test=credits_full:seed=2 test=translate test=dirty_pio:seed=4 test=races:seed=6 test=link_down:seed=8 \
  test=pio_stress:seed=4 test=port_rules:seed=9
TB_PERIOD = 0.941

CASES = tests/cases/index.txt

.PHONY: bench bench-build cases check-cases

cases:
	$(PYTHON) model/cases.py tests/cases

# the committed cases must equal what the model writes now
check-cases:
	@rm -rf $(TB_DIR)/cases && mkdir -p $(TB_DIR)/cases
	$(PYTHON) model/cases.py $(TB_DIR)/cases
	cd $(TB_DIR)/cases && for file in *; do cmp $$file $(CURDIR)/tests/cases/$$file || exit 1; done

bench-build: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL) $(TB_FILES) $(TB_CELLS)
	@mkdir -p $(TB_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) \
	  --top-module $(TB_TOP) -Mdir $(TB_DIR)/obj $(TB_RTL) $(TB_CELLS) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -30 $(TB_DIR)/build.log; exit 1; }

bench: $(TB_BINARY)
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/:/ +/g'); \
	  log=$(TB_DIR)/$$(echo $$run | tr ':=' '__').log; \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  figures=$$(grep -h '^FIGURE ' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'ERROR' $$log; then \
	    passed=$$((passed + 1)); printf 'PASS %-28s %6.1f s  %s\n' "$$run" $$seconds "$$figures"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL %-28s %6.1f s  %s\n' "$$run" $$seconds "$$(grep -m1 -e ERROR -e 'BENCH FAIL' -e '%Error' $$log)"; \
	    [ -z "$$figures" ] || printf '     %-28s           %s\n' "" "$$figures"; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

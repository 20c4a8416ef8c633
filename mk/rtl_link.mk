RTL_LINK_UNITS := rx_packet translate config_regs tx_packet
RTL_LINK_WAIVER := $(BUILD)/rtl_link/cell_model.vlt

.PHONY: rtl_link_lint

# The clock gate cell's behavioral model is the testbench's, so its own style
# is waived and only the units are held to every warning.
rtl_link_lint:
	@$(MAKE) --no-print-directory $(TB_CELLS)
	@mkdir -p $(dir $(RTL_LINK_WAIVER))
	@printf '%s\n' '`verilator_config' 'lint_off -file "*/$(notdir $(TB_CELLS))"' > $(RTL_LINK_WAIVER)
	for top in $(RTL_LINK_UNITS); do \
		verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME $(RTL_LINK_WAIVER) rtl/hds_pkg.sv \
		  rtl/hds_clock_gate.sv $(TB_CELLS) rtl/$$top.sv --top-module $$top || exit 1; \
	done

RTL_LEAF_FILES := rtl/hds_ecc_pkg.sv rtl/ecc_check.sv rtl/port_in_check.sv rtl/port_out_buffer.sv \
	rtl/memory_port.sv rtl/fabric_port.sv rtl/merge_ecc.sv
RTL_LEAF_SRAMS := hds_sram_64x256 hds_sram_256x128 hds_sram_128x64 hds_sram_256x34

.PHONY: rtl_leaf_test rtl_leaf_tables rtl_leaf_lint

rtl_leaf_test: rtl_leaf_tables
	$(PYTHON) model/test_ecc.py

rtl_leaf_tables:
	$(PYTHON) model/ecc.py sv | diff -u rtl/hds_ecc_pkg.sv -

rtl_leaf_lint:
	for top in memory_port fabric_port merge_ecc; do \
		verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL_LEAF_FILES) --top-module $$top || exit 1; \
	done
	for top in $(RTL_LEAF_SRAMS); do \
		verilator --lint-only -Wall rtl/$$top.sv rtl/models/*.sv --top-module $$top || exit 1; \
	done

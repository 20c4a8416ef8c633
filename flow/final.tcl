source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl

read_modes
set top $::env(DESIGN_TOP)

# VIEWS
write_def $::env(OUT_DIR)/$top.def
write_verilog $::env(OUT_DIR)/$top.v
write_sdc $::env(OUT_DIR)/$top.sdc

# EXTRACTED TIMING
# The kit has one set of extraction rules, so every scene reads the same
# parasitics. Each scene reads them in its own right, since a single read
# left the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/$top.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(OUT_DIR)/$top.spef
}
report_slacks final $::env(OUT_DIR)/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/limits.rpt
report_clock_skew -digits 1 > $::env(OUT_DIR)/tree.rpt

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# FILL
# Every row is filled before routing, so the fill needs no wire moved.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies

# DETAILED ROUTE
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(OUT_DIR)/violations.rpt -verbose 1

# RESULTS
# The database is written before extraction, which drops the router's
# patches.
write_db $::env(OUT_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(OUT_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(OUT_DIR)/$::env(DESIGN_TOP).v
estimate_parasitics -placement
report_slacks route $::env(OUT_DIR)/timing.rpt

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl

read_modes
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
# Every row is filled before routing, so the fill needs no wire moved.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies

# DETAILED ROUTE
lassign [split $::env(SIGNAL_LAYERS) -] route_bottom route_top
set violations $::env(OUT_DIR)/violations.rpt

source $::env(FLOW_SCRIPTS)/route_procs.tcl
route_details
start_again [untie_knots 1]
check_placement
check_supplies

# RESULTS
# The database is written before extraction, which drops the router's
# patches.
write_db $::env(OUT_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(OUT_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(OUT_DIR)/$::env(DESIGN_TOP).v
estimate_parasitics -placement
report_slacks route $::env(OUT_DIR)/timing.rpt

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl

read_modes $::env(PORT_HOLD_MARGIN)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL ROUTE
# The route must end without overflow; a congested result stops the flow.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set_global_routing_layer_adjustment $bottom-$top $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt

# REPAIR ON ROUTES
# Setup and then hold in both modes at both corners, on the parasitics of
# the routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
widen_hold
repair_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_repaired.rpt
check_placement
global_connect
check_supplies

# RESULTS
estimate_parasitics -global_routing
report_slacks grt $::env(OUT_DIR)/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/limits.rpt
write_db $::env(OUT_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(OUT_DIR)/$::env(DESIGN_TOP).def

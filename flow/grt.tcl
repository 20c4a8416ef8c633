source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL ROUTE
# The route must end without overflow; a congested result stops the flow.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set_global_routing_layer_adjustment $bottom-$top $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt

# REPAIR ON ROUTES
# Setup and then hold at both corners on the parasitics of the routes, with
# scan_en freed for hold as in the clock tree stage.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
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

read_db $::env(START_DB)
set top $::env(DESIGN_TOP)
set view $::env(VIEW)

# ABSTRACT
# Every layer that the block uses is blocked over its whole area. The pins
# stay as the database has them, with the supplies on the M9 straps.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$top.lef
  exit
}

# LIBRARIES
# A timing model is written with its own corner alone loaded. With both
# corners loaded together, the fast model took the slow corner's minimum
# period for every clock.
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# PARASITICS
# Without a SPEF, as on a placed database, the wires are estimated.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC_SETTINGS)
  estimate_parasitics -placement
}

# CONSTRAINTS
# The port budgets count from the mean arrival of the built trees, so the
# parasitics are read first.
source $::env(FLOW_SCRIPTS)/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# SHIFT CONSTRAINTS
# The final stage writes the functional constraints only. The shift mode's
# are written here, flat, as the top reads them.
if {$view eq "shift"} {
  write_sdc $::env(OUT_DIR)/${top}_shift.sdc
  exit
}

# TIMING MODEL
# The constraints come without set_driving_cell, since the top brings
# drivers of its own. OpenROAD's model counts the clock port's driver into
# every arc (8 ps at the slow corner). The model also leaves out exceptions
# given with -to. In the functional constraints those bound crossings
# between registers inside the block, so no arc at a port changes.
write_timing_model -library_name ${top}_$view -cell_name $top $::env(OUT_DIR)/${top}_$view.lib

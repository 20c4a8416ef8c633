# LAYOUT
# Stages after placement start from the database of the stage before; the
# floorplan and placement read LEF and then DEF.
if {[info exists ::env(START_DB)]} {
  read_db $::env(START_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# LIBRARIES
# From the clock tree on, timing runs at the slow and the fast corner in one
# session. The macros have one view, which serves both.
if {[info exists ::env(FAST_LIBS)]} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

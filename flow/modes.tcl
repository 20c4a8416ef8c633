# From the clock tree on, both modes are timed in one session: the
# functional mode at the slow and fast corners that load.tcl defines, and
# scan shift at both corners as scenes of its own. In shift the six clock
# pins carry one test clock, so the scan paths and the ports are held there
# against one mean arrival over all six trees.
proc read_modes {} {
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC) func
  set_propagated_clock [all_clocks]
  set_mode shift
  define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
  define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
  read_constraints $::env(SHIFT_SDC) shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# Extraction read hold at the SRAM data inputs up to 11 ps worse than the
# estimates on which it is repaired, because of the short clock nets from
# the SRAM clock buffers. While hold is repaired, the SRAM clock pins carry
# that much more hold uncertainty in both modes.
proc widen_sram_hold {} {
  set pins [get_pins *u_macro/clk]
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $pins
  }
  set_mode func
}


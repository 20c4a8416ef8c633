# From the clock tree on, both modes are timed in one session: the
# functional mode at the slow and fast corners that load.tcl defines, and
# scan shift at both corners as scenes of its own. In shift the tester's
# clock stands as test_clk on five clock pins and as test_tx_clk on tx_clk,
# so the TX ports count from the TX tree and the others from the rest. The stages that repair hold
# pass the port hold margin, which the constraints take from the variable.
proc read_modes {{port_hold_margin 0}} {
  set ::clock_tree_built 1
  set ::port_hold_margin $port_hold_margin
  read_constraints $::env(FUNC_SDC) func
  set_propagated_clock [all_clocks]
  set_mode shift
  define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
  define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
  read_constraints $::env(SHIFT_SDC) shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# The global-route estimate read the hold of SRAM inputs up to 18 ps better
# than sign-off did. While hold is repaired, the SRAM clock pins carry more
# hold uncertainty, which reaches the SRAM input checks and nothing else.
proc widen_hold {} {
  set sram_pins [get_pins *u_macro/clk]
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_pins
  }
  set_mode func
}

# Hold repair keeps to the margin that it is given. The nets from the pins
# to the port buffers are held from the placement stage on.
proc repair_hold {margin args} {
  repair_timing -hold -hold_margin $margin {*}$args
}

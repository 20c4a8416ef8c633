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

# Extraction and sign-off read hold worse than the estimates on which it is
# repaired: up to 11 ps at the SRAM data inputs, through the short clock
# nets from the SRAM clock buffers, and 8 ps at the registers behind the
# data inputs, whose reference register sign-off picks at each corner on
# its own. While hold is repaired, the clock pins of both carry more hold
# uncertainty, in both modes.
proc widen_hold {} {
  set sram_pins [get_pins *u_macro/clk]
  set inputs [get_ports {fab_* mem_* rx_data* rx_datak* rx_valid* scan_in*} -filter "direction == input"]
  set ends [get_cells -of_objects [get_fanout -from $inputs -endpoints_only]]
  set port_pins [get_pins -of_objects $ends -filter "direction == input && is_clock"]
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_pins
    set_clock_uncertainty -hold $::env(PORT_HOLD_UNCERTAINTY) $port_pins
  }
  set_mode func
}

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl

# PARASITICS
# The flow's own view at a stage (placement or global-route estimates, or
# its extraction), or a SPEF of sign-off's.
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5
switch $::env(PARASITICS) {
  placement {
    read_modes
    estimate_parasitics -placement
  }
  global_routing {
    read_modes
    global_route
    estimate_parasitics -global_routing
  }
  spef {
    read_modes
    foreach scene [sta::scenes] {
      read_spef -corner [$scene name] $::env(SPEF)
    }
  }
}

# ENDPOINTS
# Every hold endpoint under the bound, and the worst path from a data input
# to each register that it reaches, for each scene.
set inputs [get_ports {fab_* mem_* rx_data* rx_datak* rx_valid* scan_in*} -filter "direction == input"]
set out [open $::env(OUT) w]
foreach {mode scene} {func fast func slow shift shift_fast shift shift_slow} {
  set_mode $mode
  foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $::env(BOUND)] {
    puts $out "end $mode $scene [get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
  foreach path [find_timing_paths -path_delay min -scene $scene -from $inputs -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 1000] {
    puts $out "port $mode $scene [get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
}
set_mode func
close $out

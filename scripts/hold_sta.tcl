# LIBRARIES
set libdir $::env(LIB_DIR)
set corner $::env(CORNER)
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# DESIGN
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS
# One corner and one mode, as sign-off times them, in the same lines as the
# flow's dump.
set mode $::env(MODE)
set scene [expr {$corner eq "FF" ? "fast" : "slow"}]
if {$mode eq "shift"} {
  set scene shift_$scene
}
set inputs [get_ports {fab_* mem_* rx_data* rx_datak* rx_valid* scan_in*} -filter "direction == input"]
set out [open $::env(OUT) w]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(BOUND)] {
  puts $out "end $mode $scene [get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
foreach path [find_timing_paths -path_delay min -from $inputs -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1000] {
  puts $out "port $mode $scene [get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $out

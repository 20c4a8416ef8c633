source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl

read_def $::env(FLOORPLAN_DEF)
read_constraints $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
# Every port that switches gets a buffer. Port buffering passes over the
# inputs under case analysis, so scan_mode gets its own; scan_en gets a
# tree in repair.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
insert_buffer -buffer_cell $::env(PORT_BUFFER) -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# FIRST PLACEMENT
# Wire length only, to give the scan chains their order.
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
check_constrained

# TIMING-DRIVEN PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -incremental

# REPAIR
# Case analysis holds scan_en, and repair leaves a held net as it is; it is
# freed during repair so that the enable gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
optimize_mirroring
check_placement

# CHECKS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_constrained
estimate_parasitics -placement

# TIMING
set report [open $::env(OUT_DIR)/timing.rpt w]
puts $report "place: worst setup slack by clock at the slow corner, ideal clocks, estimated wires"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [lindex [find_timing_paths -path_delay max -path_group $name -group_path_count 1] 0]
  if {$path eq ""} {
    puts $report [format "place: %-9s no path" $name]
    continue
  }
  puts $report [format "place: %-9s WNS %8.1f ps at %s" $name [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
puts $report [format "place: total negative slack %.1f ps" [total_negative_slack -max]]
puts $report [format "place: worst hold slack %.1f ps" [worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 3 > $::env(OUT_DIR)/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/limits.rpt

write_def $::env(OUT_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(OUT_DIR)/$::env(DESIGN_TOP).v

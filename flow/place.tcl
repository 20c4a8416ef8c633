source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl

read_def $::env(FLOORPLAN_DEF)
read_constraints $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]

# PORT BUFFERS
# Every port that switches gets a buffer. Port buffering passes over the
# inputs under case analysis, so scan_mode gets its own; scan_en gets a
# tree in repair.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
insert_buffer -buffer_cell $::env(PORT_BUFFER) -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# The port buffers of the interfaces and their nets to the pins are held as
# they are. A remap in setup repair once took the buffer of mem_wr_ready
# into an AND gate, and load splitting hung an inverter on its pin net, so
# the port drove logic, which the electrical rules forbid. Hold buffers on
# those nets crowded the pins at the core edge too. The scan ports are left
# free, because stitching and ordering the chains rewire them.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} continue
  set buffers [lmap term [$net getITerms] {
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set inst
  }]
  if {![llength $buffers]} continue
  $net setDoNotTouch 1
  foreach inst $buffers {
    $inst setDoNotTouch 1
  }
}

# LINK BANDS
# Each lane's capture and elastic buffer are held in a band under the
# lane's RX pins, and its TX FIFO slice and output registers under its TX
# pins. Left free, the placer pulls the TX slices toward tx_packet in the
# middle of the die, which stretches the tx_clk tree and the output paths
# timed from the tx_clk pin, and it draws the lanes toward the deskew, so
# that lane 2 ended up west of the keep-out.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set band_depth [expr {round($::env(LINK_BAND_DEPTH) * $dbu / $row_height) * $row_height}]

proc link_band {name port_pattern members} {
  global block core_box band_depth site_width dbu
  set xs {}
  foreach port [$block getBTerms] {
    if {[regexp $port_pattern [$port getName]]} {
      set box [$port getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
  }
  set x0 [expr {[$core_box xMin] + ([tcl::mathfunc::min {*}$xs] - [$core_box xMin]) / $site_width * $site_width}]
  set x1 [expr {[$core_box xMin] + ([tcl::mathfunc::max {*}$xs] - [$core_box xMin]) / $site_width * $site_width}]
  set x0 [expr {max($x0, [$core_box xMin])}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [expr {[$core_box yMax] - $band_depth}] $x1 [$core_box yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: %-8s %4d cells in x %.2f to %.2f um" $name [llength $members] \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}

set band_members {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_rx_front\.g_lane\[([0-3])\]} $name -> lane]} {
    dict lappend band_members rx_lane$lane $inst
  } elseif {[regexp {^u_tx_fifo\.(?:g_lane|lane_out_k|lane_out)\[([0-3])\]} $name -> lane]} {
    dict lappend band_members tx_lane$lane $inst
  }
}
foreach lane {0 1 2 3} {
  link_band rx_lane$lane "^rx_(data|datak|valid|clk|rst_n)$lane\\M" [dict get $band_members rx_lane$lane]
  link_band tx_lane$lane "^tx_datak?$lane\\\[" [dict get $band_members tx_lane$lane]
}

# FIRST PLACEMENT
# Wire length only, to give the scan chains their order and the pointer
# buses their places.
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
check_constrained

# GRAY POINTER BUSES
source $::env(FLOW_SCRIPTS)/gray_groups.tcl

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

# TIMING REPAIR
# Setup at the slow corner with ideal clocks; hold waits for the trees.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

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

write_db $::env(OUT_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(OUT_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(OUT_DIR)/$::env(DESIGN_TOP).v

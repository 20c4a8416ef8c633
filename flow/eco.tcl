source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl

read_modes
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set top $::env(DESIGN_TOP)
set out $::env(OUT_DIR)

# EXTRACTED TIMING
# The final stage extracted the router's database as it stands, so its
# parasitics are read here, once for each scene as the final stage does.
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(START_SPEF)
}
report_slacks before $out/before.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits_before.rpt
set_case_analysis 0 [get_ports scan_en]

# Master, place and connections of every cell but the fill, to find what
# the repair changed.
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS)} continue
    set pins {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pins [[$term getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list $master [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

set before [cell_states $block]

# REPAIR
# Cells stand where the router left them, so repair may add and resize
# cells but moves none. Limits go first, then setup, then hold at both
# corners in both modes. The router's own options for that come from the
# tool settings.
# Case analysis holds scan_en in both modes, so its tree is seen by the
# limits only while the port is freed, as in the placement stage.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_REPAIR_OPTIONS)

# Extraction removes most of the gap between estimate and sign-off that the
# earlier stages keep margins for. What is left is covered by the ECO's
# hold margin and a little more at the SRAM clock pins, which holds only
# while hold is repaired, so the reports and the SDC keep the constraints.
set ::env(SRAM_HOLD_UNCERTAINTY) $::env(ECO_SRAM_HOLD_UNCERTAINTY)
widen_hold
repair_hold $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold [get_pins *u_macro/clk]
}
set_mode func

# CHANGES
set added {}
set resized {}
set removed {}
set touched {}
set after [cell_states $block]
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend added $name
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
    continue
  }
  set old [dict get $before $name]
  if {$state eq $old} continue

  # A cell that changed its master or place takes all its nets along. On a
  # cell that kept both, only the nets of the pins that moved count, so a
  # flop given a hold buffer keeps its clock and scan enable wires.
  if {[lrange $state 0 2] ne [lrange $old 0 2]} {
    if {[lindex $state 0] ne [lindex $old 0]} {
      lappend resized $name
    }
    foreach {pin net} [concat [lindex $old 3] [lindex $state 3]] {
      dict set touched $net 1
    }
    continue
  }
  set old_pins [lindex $old 3]
  set new_pins [lindex $state 3]
  foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
    if {$old_net ne $new_net} {
      foreach net [list $old_net $new_net] {
        if {$net ne ""} {
          dict set touched $net 1
        }
      }
    }
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
  }
}

set changes [open $out/changes.rpt w]
foreach name $added {
  puts $changes "added    $name [lindex [dict get $after $name] 0]"
}
foreach name $resized {
  puts $changes "resized  $name [lindex [dict get $before $name] 0] [lindex [dict get $after $name] 0]"
}
foreach name $removed {
  puts $changes "removed  $name [lindex [dict get $before $name] 0]"
}

# NO CHANGE
# The input layout's views are copied, so an unchanged layout leaves the
# hand-off exactly as the final stage wrote it. The copies take the time of
# this run, or make would see them older than their inputs.
if {![dict size $touched]} {
  close $changes
  puts "eco: no change, the final stage's views stand"
  file copy -force $::env(START_DB) $out/$top.odb
  foreach suffix {def v sdc spef} {
    file copy -force $::env(FINAL_DIR)/$top.$suffix $out/$top.$suffix
  }
  foreach suffix {odb def v sdc spef} {
    file mtime $out/$top.$suffix [clock seconds]
  }
  file copy -force $out/before.rpt $out/timing.rpt
  file copy -force $out/limits_before.rpt $out/limits.rpt
  exit
}

# PLACEMENT
# Only the new and resized cells are legalized. The others are locked and
# get their own status back afterwards.
remove_fillers
set moving {}
foreach name [concat $added $resized] {
  dict set moving $name 1
}
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $moving [$inst getName]]} continue
  dict set status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst value} $status {
  $inst setPlacementStatus $value
}
check_placement

# Legalization may move a new cell after its nets were counted.
foreach name [dict keys $moving] {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}

# ROUTING
# Every net whose pins changed loses its wires and is routed again, first
# as guides and then in detail. The others keep their wires. The session
# opens after repair and placement, so the nets it routes again are those
# whose wires are taken off here.
global_route -start_incremental
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies

# DETAILED ROUTE
# On a routed database read back from disk, the router can take up the
# wires of port nets whenever it has work to do, and leave some of them
# open. If the incremental route ends with violations, the route starts
# again on its guides as in the route stage.
set dbu [$block getDbUnitsPerMicron]
lassign [split $::env(SIGNAL_LAYERS) -] route_bottom route_top
set violations $out/violations.rpt
source $::env(FLOW_SCRIPTS)/route_procs.tcl
route_details
set count [llength [violation_boxes $violations]]
set route incremental
if {$count} {
  puts "eco: $count router violations after the incremental route, starting again"
  set count [start_again $count]
  set route full
}
check_placement
check_supplies

puts $changes "rerouted [expr {$rerouted}] nets, $route route"
close $changes
puts [format "eco: %d cells added, %d resized, %d removed, %d nets rerouted, %s route, %d router violations" \
  [llength $added] [llength $resized] [llength $removed] $rerouted $route $count]

# RESULTS
# As in the route and final stages, the database is written before
# extraction, which drops the router's patches.
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
write_sdc $out/$top.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$top.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $out/$top.spef
}
report_slacks eco $out/timing.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
set_case_analysis 0 [get_ports scan_en]

# SLACK BEFORE AND AFTER
set slacks {}
foreach file [list $out/before.rpt $out/timing.rpt] {
  set report [open $file]
  foreach line [lrange [split [read $report] "\n"] 1 end] {
    if {[regexp {^\S+: (\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> clock check worst total]} {
      dict lappend slacks "$clock $check" $worst $total
    }
  }
  close $report
}
puts [format "eco: %-9s %-17s %21s %21s" clock check "before WNS / TNS ps" "after WNS / TNS ps"]
dict for {key values} $slacks {
  lassign $key clock check
  lassign $values worst total new_worst new_total
  puts [format "eco: %-9s %-17s %10s / %8s %10s / %8s" $clock $check $worst $total $new_worst $new_total]
}

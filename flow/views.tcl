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

# TIMING MODEL
# The constraints come without set_driving_cell, since the top brings
# drivers of its own. OpenROAD's model counts the clock port's driver into
# every arc (8 ps at the slow corner). The model also leaves out exceptions
# given with -to. In the functional constraints those bound crossings
# between registers inside the block, so no arc at a port changes.
set model $::env(OUT_DIR)/${top}_$view.lib
write_timing_model -library_name ${top}_$view -cell_name $top $model

# CLOCK-TO-OUTPUT DERATES
# The model writer keeps the timing derates in the input checks but leaves
# them out of the clock-to-output arcs (fab_req_ready at the slow corner
# came out at 541 ps late and 519 ps early, against 568 and 493 ps in flat
# timing). Those arcs are scaled here by the constraints' own derates, late
# in the plain groups and early in the groups with an sdf_cond. Cell and
# net derates must be alike for one factor to serve both.
set sdc [open $::env(VIEW_SDC)]
set derates [dict create]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> edge factor kind]} {
    dict set derates $edge $kind $factor
  }
}
close $sdc
foreach edge {early late} {
  if {![dict exists $derates $edge cell] || ![dict exists $derates $edge net] ||
      [dict get $derates $edge cell] != [dict get $derates $edge net]} {
    error "the constraints give no single $edge derate for cells and nets"
  }
}
set late [dict get $derates late cell]
set early [dict get $derates early cell]

set file [open $model]
set lines [split [read $file] "\n"]
close $file
set scaled {}
set arc ""
set factor $late
set in_table 0
set in_values 0
foreach line $lines {
  if {[regexp {^\s*timing\s*\(\)\s*\{} $line]} {
    set arc ""
    set factor $late
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> arc]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set factor $early
  } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line] && $arc in {rising_edge falling_edge}} {
    set in_table 1
  } elseif {$in_table && [regexp {^\s*\}} $line]} {
    set in_table 0
  }
  if {$in_table && [string match "*values(*" $line]} {
    set in_values 1
  }
  if {$in_values && [regexp {^(.*?")([^"]*)(".*)$} $line -> head numbers tail]} {
    set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value * $factor}]}] ,]
    set line "$head$numbers$tail"
  }
  if {$in_values && [string match "*);*" $line]} {
    set in_values 0
  }
  lappend scaled $line
}
set file [open $model w]
puts -nonewline $file [join $scaled "\n"]
close $file

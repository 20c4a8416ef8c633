source [file join [file dirname [info script]] require.tcl]

# LIBRARIES
# Standard cells must come before the macros, because the first Liberty file
# read sets the time unit and the fakeram views are in ns.
foreach lef [require_env CHECK_LEFS] {
  read_lef [require_file $lef]
}
foreach lib [require_env CHECK_LIBS] {
  read_liberty [require_file $lib]
}
set_cmd_units -time ps -capacitance fF

# DESIGN
set top [require_env CHECK_TOP]
set layout_source ""
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  set layout_source [require_file $::env(CHECK_DEF)]
  read_def $layout_source
} elseif {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  set layout_source [require_file $::env(CHECK_NETLIST)]
  read_verilog $layout_source
  link_design $top
} else {
  error "neither CHECK_DEF nor CHECK_NETLIST is set"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} {
  error "$layout_source does not hold $top"
}

# CLOCK TREES
# The trees are built when no register hangs on an input port's net. The
# constraints are then read as the layout flow reads them after its tree,
# with port delays counted from the registers' mean clock arrival.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

proc registers_on_port {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on the port $port_name"
  }
  set count 0
  foreach pin [get_pins -quiet -of_objects [get_nets [[$port getNet] getName]] -filter "direction == input"] {
    if {[dict exists $::register_clock_pins [get_full_name $pin]]} {
      incr count
    }
  }
  return $count
}

set ::clock_tree_built 1
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "INPUT" && [$port getNet] ne "NULL" && [registers_on_port [$port getName]] > 0} {
    set ::clock_tree_built 0
  }
}

# CONSTRAINTS
foreach sdc [require_env CHECK_SDC] {
  read_sdc [require_file $sdc]
}
if {[llength [all_clocks]] == 0} {
  error "the constraints define no clock"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set corner_name [require_env CHECK_CORNER]

# PARASITICS
# A routed database is extracted, a placed one is estimated from its
# placement, and a bare netlist is timed without wires.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef [require_file $::env(CHECK_SPEF)]
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [require_file [require_env CHECK_RCX_RULES]]
  file mkdir [require_env CHECK_OUT]
  set spef [file join [require_env CHECK_OUT] extracted.spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} elseif {$placed} {
  source [require_file [require_env CHECK_RC_SCRIPT]]
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
} else {
  set parasitics "none (netlist without placement)"
}

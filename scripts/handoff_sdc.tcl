source [file join [file dirname [info script]] require.tcl]

# DESIGN
# Only the kit's views, the hand-off netlist and its parasitics are read.
set top [require_env CHECK_TOP]
set folder [file normalize [require_env HANDOFF_DIR]]
foreach lef [require_env CHECK_LEFS] {
  read_lef [require_file $lef]
}
foreach lib [require_env CHECK_LIBS] {
  read_liberty [require_file $lib]
}
read_verilog [require_file [require_env HANDOFF_NETLIST]]
link_design $top
read_spef [require_file [require_env HANDOFF_SPEF]]

# FILE GUARD
# While the constraints are read, a file may be opened or sourced only from
# inside the hand-off folder, and no design data may be loaded at all.
proc inside_folder {path} {
  set path [file normalize $path]
  return [expr {[string first "$::folder/" $path] == 0}]
}

rename ::open ::guarded_open
proc ::open {path args} {
  if {![inside_folder $path]} {
    error "reads a file outside the hand-off folder: $path"
  }
  uplevel 1 [list ::guarded_open $path {*}$args]
}

rename ::source ::guarded_source
proc ::source {args} {
  set path [lindex $args end]
  if {![inside_folder $path]} {
    error "sources a file outside the hand-off folder: $path"
  }
  uplevel 1 [list ::guarded_source {*}$args]
}

foreach command {read_liberty read_verilog read_spef read_def read_lef read_db read_vcd read_saif link_design} {
  rename ::$command ::guarded_$command
  proc ::$command {args} "error {loads design data: $command \$args}"
}

# CONSTRAINTS
set sdc [file normalize [require_env HANDOFF_SDC]]
puts "handoff-sdc: reading $sdc"
puts "handoff-sdc: begin constraints"
set failed [catch {read_sdc $sdc} message]
puts "handoff-sdc: end constraints"
if {$failed} {
  puts "handoff-sdc: error: $message"
  exit 1
}

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "handoff-sdc: slack setup %.3f hold %.3f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
exit 0

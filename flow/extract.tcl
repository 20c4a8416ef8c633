# HAND-OFF PARASITICS
# The routed block is extracted again by the open extractor, from the last
# DEF, with the kit's extraction rules and the kit's via resistances. A top
# that times the block flat reads this SPEF. The flow's own extraction,
# which the repair stages use, reads about 9% more wire capacitance on the
# same wires, so it is kept for the flow and not handed off.
source [file join [file dirname [info script]] .. scripts require.tcl]

foreach lef [concat [require_env TECH_LEF] [require_env SC_LEFS] [require_env MACRO_LEFS]] {
  read_lef [require_file $lef]
}
read_def [require_file [require_env START_DEF]]

# VIA RESISTANCE
# The kit's RC settings give V1 to V8 in kilohms through set_layer_rc -via.
# The extractor reads each cut layer's own resistance in ohms, so the
# values are set there. The kit gives none for V9, which no signal net
# uses; it takes V8's.
set vias [dict create]
set file [open [require_file [require_env RC_SETTINGS]]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kohms]} {
    dict set vias $via [expr {$kohms * 1000.0}]
  }
}
close $file
if {![dict exists $vias V8]} {
  error "the kit's RC settings give no resistance for V8"
}
dict set vias V9 [dict get $vias V8]
set tech [ord::get_db_tech]
dict for {via ohms} $vias {
  set layer [$tech findLayer $via]
  if {$layer eq "NULL"} {
    error "no cut layer $via in the technology"
  }
  $layer setResistance $ohms
  puts [format "extract: %s %.1f ohm" $via $ohms]
}

# EXTRACTION
# The kit has one set of rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [require_file [require_env RCX_RULES]]
write_spef [require_env SPEF_OUT]

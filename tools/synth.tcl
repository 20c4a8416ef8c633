set out_dir $::env(SYNTH_OUT)
set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the time unit, so the SS standard cells come
# before the macros, whose views are in ns.
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# REGISTERS
# Registers keep their names, polarity and count until the outline is
# frozen, so that the RTL check can pair every flop with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources {}
foreach line [split [string trim [read [set list [open $::env(SYNTH_FILES)]]]] "\n"] {
  lappend sources [string trim $line]
}
close $list
read_rtl -top $top {*}$sources
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v

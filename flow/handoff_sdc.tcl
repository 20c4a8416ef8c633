# HAND-OFF CONSTRAINTS
# One mode at one corner, written flat as the top reads it. The session is
# the open timer's, as a top's would be: the kit's views of that corner
# alone, the last DEF and the hand-off parasitics. A port budget counts
# from the register whose clock arrives nearest the tree's mean, so the
# register named in the written file differs between corners.
source [file join [file dirname [info script]] .. scripts require.tcl]

foreach lef [concat [require_env TECH_LEF] [require_env SC_LEFS] [require_env MACRO_LEFS]] {
  read_lef [require_file $lef]
}
foreach lib [concat [require_env VIEW_LIBS] [require_env MACRO_LIBS]] {
  read_liberty [require_file $lib]
}
read_def [require_file [require_env START_DEF]]
read_spef [require_file [require_env SPEF]]

# The port budgets follow the built trees.
set ::clock_tree_built 1
read_sdc [require_file [require_env VIEW_SDC]]
set_propagated_clock [all_clocks]
write_sdc [require_env SDC_OUT]

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/modes.tcl

read_constraints $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# CLOCK WIRES
# The platform prices clock wire at the M2 to M3 average; the trees are
# routed on M4 to M7, so their estimate takes M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them
# well before the registers around them. Their clock pins are taken off
# before the trees are built and joined to the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks $inst [$pin getNet]
  $pin disconnect
}

# TREES
# One tree for each clock, from its own pin. Buffers only, so that every
# net of a tree carries the clock upright and can feed an SRAM.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -no_inverters

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, a copy of the leaf buffer nearest its
# clock pin fed from the same net, so the SRAM is clocked with the
# registers around it. Joined straight to a leaf, an SRAM overloaded it by
# 80 ps; joined higher up the tree, it was clocked 100 ps early.
proc leaf_buffers {net} {
  set found {}
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set cell [$term getInst]
      if {![string match BUF* [[$cell getMaster] getName]]} continue
      set out [[$cell findITerm Y] getNet]
      if {$out eq "NULL"} continue
      set registers 0
      foreach load [$out getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
          incr registers
        }
      }
      if {$registers} {
        lappend found $cell
      } else {
        lappend work $out
      }
    }
  }
  return $found
}

set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach root [lsort -unique [dict values $sram_clocks]] {
  dict set leaves $root [leaf_buffers $root]
}
set count 0
dict for {inst root} $sram_clocks {
  set pin_box [[$inst findITerm clk] getBBox]
  set best ""
  foreach leaf [dict get $leaves $root] {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    error "no leaf buffer for [$inst getName]"
  }
  set leaf [lindex $best 1]
  set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  set side [expr {[$pin_box xCenter] < [[$inst getBBox] xCenter] ? -1 : 1}]
  $buffer setLocation [expr {[$pin_box xCenter] + $side * 2 * $dbu}] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s beside %s, %.1f um away" [$inst getName] [$leaf getName] \
    [expr {[lindex $best 0] / double($dbu)}]]
  incr count
}
detailed_placement

# SCAN ORDER
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the trees stand, and the shift mode
# joins the functional one.
read_modes $::env(PORT_HOLD_MARGIN)
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(OUT_DIR)/tree.rpt
report_clock_latency -digits 1 > $::env(OUT_DIR)/latency.rpt

# REPAIR
# Setup first, then hold in both modes at both corners.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
widen_hold
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect
check_supplies

# RESULTS
estimate_parasitics -placement
report_slacks cts $::env(OUT_DIR)/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/limits.rpt
write_db $::env(OUT_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(OUT_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(OUT_DIR)/$::env(DESIGN_TOP).v

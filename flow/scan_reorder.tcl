source $::env(FLOW_SCRIPTS)/scan_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The scan input that a net reaches through buffers and inverters, with
# the polarity of the net.
proc next_scan_input {net} {
  set seen {}
  set work [list [list $net 0]]
  while {[llength $work]} {
    set work [lassign $work entry]
    lassign $entry net inverted
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[[$term getMTerm] getName] eq "SI"} {
        if {!$inverted} {
          return $term
        }
        continue
      }
      set cell [$term getInst]
      set master [[$cell getMaster] getName]
      if {[dict exists $seen $cell]} continue
      if {![string match *BUF* $master] && ![string match *INV* $master]} continue
      dict set seen $cell 1
      set out [[$cell findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend work [list $out [expr {$inverted ^ [string match *INV* $master]}]]
      }
    }
  }
  return "NULL"
}

# Buffers and inverters left driving nothing go, back to the first net
# that still has a load.
proc remove_dead {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} return
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} return
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![string match *BUF* $master] && ![string match *INV* $master]} return
    set upstream [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Repair may have buffered the way from the last flop to a scan output,
# partly through cells that also drive the function. The chain is joined
# to that way at the first input that serves the scan output alone, at an
# even number of inversions from the flop.
proc scan_output_tap {port} {
  set cells {}
  set net [$port getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      error "no scan flop drives [$port getName]"
    }
    set cell [$driver getInst]
    if {[$cell findITerm SI] ne "NULL"} break
    if {![string match *BUF* [[$cell getMaster] getName]] && ![string match *INV* [[$cell getMaster] getName]]} {
      error "[$port getName] is driven through [$cell getName]"
    }
    lappend cells $cell
    set net [[$cell findITerm A] getNet]
  }
  set flop $cell
  set alone 0
  foreach cell $cells {
    set out [[$cell findITerm Y] getNet]
    set sinks [llength [$out getBTerms]]
    foreach term [$out getITerms] {
      if {[$term isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks != 1} break
    incr alone
  }
  set inversions 0
  foreach cell [lrange $cells $alone end] {
    incr inversions [string match *INV* [[$cell getMaster] getName]]
  }
  while {$alone > 0 && $inversions % 2} {
    incr alone -1
    incr inversions [string match *INV* [[[lindex $cells $alone] getMaster] getName]]
  }
  if {$alone == 0} {
    error "no tap for the chain on [$port getName]"
  }
  list $flop [[lindex $cells [expr {$alone - 1}]] findITerm A]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc flop_location {flop} {
  set box [$flop getBBox]
  list [$box xCenter] [$box yCenter]
}

# CHAINS AS STITCHED
set chain_count $::env(SCAN_CHAINS)
set chains {}
set taps {}
set flop_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {[set term [next_scan_input $net]] ne "NULL"} {
    set flop [$term getInst]
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $order] > 100000} {
      error "scan chain $chain does not end"
    }
  }
  lassign [scan_output_tap [$block findBTerm "scan_out\[$chain\]"]] last tap
  if {$last ne [lindex $order end]} {
    error "scan chain $chain ends on [$last getName], not on [[lindex $order end] getName]"
  }
  lappend chains $order
  lappend taps $tap
  incr flop_total [llength $order]
}
set flops [scan_flops $block]
if {$flop_total != [dict size $flops]} {
  error "the chains hold $flop_total flops of [dict size $flops]"
}

# UNITS
# Synchronizer stages stay together and in order, as they were stitched.
set synchronizers [synchronizers $flops]
set chain_units {}
foreach order $chains {
  set units {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set flop [lindex $order $index]
    set members [list $flop]
    if {[dict exists $synchronizers $flop]} {
      set members [dict get $synchronizers $flop]
      if {[lrange $order $index [expr {$index + [llength $members] - 1}]] ne $members} {
        error "synchronizer [$flop getName] is not stitched in order"
      }
      incr index [expr {[llength $members] - 1}]
    }
    lappend units $members
  }
  lappend chain_units $units
}

# CLOCK LEAVES
# A flop belongs to the net at its clock pin, or, behind a clock gate, to
# the net that feeds the gate. Arrival is the earliest at the clock pin
# over both corners, that is at the fast one.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && ![string match *dbBTerm $driver]} {
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set net [[$gate findITerm CLK] getNet]
    }
  }
  return $net
}

proc clock_arrival {flop} {
  get_property [sta::db_to_sta_pin [$flop findITerm CLK]] arrival_min_rise
}

# ORDER
# Stitched by location, neighbouring flops sat on different leaves, and
# hold repair buffered about 15,000 of the 34,645 scan inputs against the
# skew between them. Each chain now takes its leaves latest first, so that a step to a
# new leaf launches no earlier than it captures, give or take the window.
# Among the leaves within the window of the latest one left, the nearest
# comes next, and the units of a leaf follow nearest first.
set window $::env(SCAN_ORDER_SKEW)
set reordered {}
set chain 0
foreach units $chain_units {
  set leaves {}
  foreach unit $units {
    set first [lindex $unit 0]
    dict lappend leaves [clock_leaf $first] [list $unit [clock_arrival $first] [flop_location $first]]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set arrival 0.0
    set x 0
    set y 0
    foreach member $members {
      lassign $member unit time location
      set arrival [expr {$arrival + $time}]
      incr x [lindex $location 0]
      incr y [lindex $location 1]
    }
    set count [llength $members]
    lappend groups [list [expr {$arrival / $count}] [list [expr {$x / $count}] [expr {$y / $count}]] $members]
  }
  set groups [lsort -real -decreasing -index 0 $groups]

  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set here [list [$box xCenter] [$box yCenter]]
  set order {}
  while {[llength $groups]} {
    set latest [lindex $groups 0 0]
    set best 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] arrival center
      if {$arrival < $latest - $window} break
      if {[distance $here $center] < [distance $here [lindex $groups $best 1]]} {
        set best $index
      }
    }
    set members [lindex $groups $best 2]
    set groups [lreplace $groups $best $best]
    while {[llength $members]} {
      set nearest 0
      for {set index 1} {$index < [llength $members]} {incr index} {
        if {[distance $here [lindex $members $index 2]] < [distance $here [lindex $members $nearest 2]]} {
          set nearest $index
        }
      }
      set unit [lindex $members $nearest 0]
      set members [lreplace $members $nearest $nearest]
      lappend order $unit
      set here [flop_location [lindex $unit end]]
    }
  }

  # A first stage without later stages must not end a chain, so it swaps
  # places with the unit before it.
  set last [lindex $order end]
  if {[llength $last] == 1 && [dict exists $synchronizers [lindex $last 0]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  lappend reordered [concat {*}$order]
  incr chain
}

# STITCH
# Every scan input and the tap of the scan output are cut loose first and
# joined to the flop before them in the new order. The buffers that served
# only the old order go after that.
set length_before 0
set length_after 0
set old_nets {}
set reports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set old [lindex $chains $chain]
  set new [lindex $reordered $chain]
  if {[lsort $old] ne [lsort $new]} {
    error "scan chain $chain changed its flops"
  }
  set tap [lindex $taps $chain]
  set net [[[lindex $old 0] findITerm SI] getNet]
  foreach flop $old {
    set term [$flop findITerm SI]
    lappend old_nets [[$term getNet] getName]
    $term disconnect
  }
  lappend old_nets [[$tap getNet] getName]
  $tap disconnect

  foreach flop $new {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $tap connect $net

  foreach {order total} [list $old length_before $new length_after] {
    for {set index 1} {$index < [llength $order]} {incr index} {
      incr $total [distance [flop_location [lindex $order [expr {$index - 1}]]] [flop_location [lindex $order $index]]]
    }
  }
  lappend reports [chain_record $chain [dict get $flops [lindex $new 0]] $new]
}
set removed [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
  remove_dead [$block findNet $name]
}
set removed [expr {$removed - [llength [$block getInsts]]}]
puts [format "scan: chains ordered by clock leaf, %.0f um from flop to flop (%.0f um before), %d buffers removed" \
  [expr {$length_after / double($dbu)}] [expr {$length_before / double($dbu)}] $removed]

set file [open $::env(OUT_DIR)/scan_chains.json w]
puts $file "\[\n[join $reports ",\n"]\n\]"
close $file

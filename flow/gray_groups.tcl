# Each Gray pointer bus, its source register and both synchronizer stages,
# is held in one small box at the place that the first placement gave its
# synchronizer. Bits placed together share wire lengths and, later, one
# leaf of the clock tree, which keeps the spread across the bus small.
set buses {}
foreach lane {0 1 2 3} {
  set front "u_rx_front.g_lane\[$lane\]"
  lappend buses [list rx${lane}_write $front.u_lane_rx.u_write_pointer.gray $front.u_elastic_buffer.u_write_sync]
  lappend buses [list rx${lane}_read $front.u_elastic_buffer.u_read_pointer.gray $front.u_elastic_buffer.u_read_sync]
}
lappend buses {tx_write u_tx_fifo.u_write_pointer.gray u_tx_fifo.u_write_sync}
lappend buses {tx_read u_tx_fifo.u_read_pointer.gray u_tx_fifo.u_read_sync}

# MEMBERS
set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(.*)\[\d+\]\$} $name -> stem]} continue
  foreach bus $buses {
    lassign $bus bus_name pointer sync
    if {$stem eq $pointer || $stem eq "$sync.sync_meta" || $stem eq "$sync.sync_out"} {
      dict lappend members $bus_name [list $inst [string equal $stem "$sync.sync_meta"]]
    }
  }
}

# BLOCKED AREAS
# A box may not cover a macro with its halo, the keep-out, another region
# or the edge of the core.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc box_is_free {box blocked core_box} {
  lassign $box x0 y0 x1 y1
  if {$x0 < [$core_box xMin] || $y0 < [$core_box yMin] || $x1 > [$core_box xMax] || $y1 > [$core_box yMax]} {
    return 0
  }
  foreach other $blocked {
    lassign $other o0 o1 o2 o3
    if {$x0 < $o2 && $x1 > $o0 && $y0 < $o3 && $y1 > $o1} {
      return 0
    }
  }
  return 1
}

# BOXES
# The box is centred on the first synchronizer stages, on the row and site
# grid. Where that place is blocked, by the lane's own band or, for the
# inner lanes, by the keep-out, the box steps south, then sideways, until it
# is free. The RX buses so sit at the south edge of their lane's band,
# between the lane and the deskew.
lassign $::env(BUS_BOX) box_width box_height
set box_width [expr {round($box_width * $dbu / $site_width) * $site_width}]
set box_height [expr {round($box_height * $dbu / $row_height) * $row_height}]
foreach bus $buses {
  set bus_name [lindex $bus 0]
  set xs {}
  set ys {}
  foreach entry [dict get $members $bus_name] {
    lassign $entry inst first_stage
    if {$first_stage} {
      set location [$inst getLocation]
      lappend xs [lindex $location 0]
      lappend ys [lindex $location 1]
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set x0 [expr {[$core_box xMin] + round(($x - $box_width / 2 - [$core_box xMin]) / double($site_width)) * $site_width}]
  set y0 [expr {[$core_box yMin] + round(($y - $box_height / 2 - [$core_box yMin]) / double($row_height)) * $row_height}]
  set x0 [expr {min(max($x0, [$core_box xMin]), [$core_box xMax] - $box_width)}]
  set y0 [expr {min(max($y0, [$core_box yMin]), [$core_box yMax] - $box_height)}]
  set found ""
  for {set step 0} {$step < 40 && $found eq ""} {incr step} {
    foreach dx [list 0 [expr {-$step * $box_width / 2}] [expr {$step * $box_width / 2}]] {
      set dx [expr {$dx / $site_width * $site_width}]
      set box [list [expr {$x0 + $dx}] [expr {$y0 - $step * $box_height}] \
                    [expr {$x0 + $dx + $box_width}] [expr {$y0 - $step * $box_height + $box_height}]]
      if {[box_is_free $box $blocked $core_box]} {
        set found $box
        break
      }
    }
  }
  if {$found eq ""} {
    error "no free box for the pointer bus $bus_name"
  }
  lappend blocked $found
  set region [odb::dbRegion_create $block gray_$bus_name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$found
  set group [odb::dbGroup_create $region gray_$bus_name]
  foreach entry [dict get $members $bus_name] {
    set inst [lindex $entry 0]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
  }
  puts [format "gray: %-9s %2d flops in a box at %.2f %.2f um" $bus_name [llength [dict get $members $bus_name]] \
    [expr {[lindex $found 0] / double($dbu)}] [expr {[lindex $found 1] / double($dbu)}]]
}

# A route that does not close ends the caller's loop, so each call is
# caught and only an error is passed on.
proc route_details {args} {
  global route_bottom route_top violations
  if {[catch {detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top -output_drc $violations -verbose 1 {*}$args} message] == 1} {
    error $message
  }
}

# KNOTS
# The router can leave a few violations where cell pins and fixed shapes
# leave it no room. The cells within 0.6 um of each are moved two sites,
# the fill is laid again around them, their nets are routed afresh, and the
# route repeats. The report's boxes may carry spaces inside the brackets,
# and a report that cannot be read stops the stage.
proc violation_boxes {file} {
  set boxes {}
  set count 0
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $report
  if {[llength $boxes] != $count} {
    error "read [llength $boxes] boxes for $count violations in $file"
  }
  return $boxes
}

proc untie_knots {rounds} {
  global block dbu violations
  for {set round 1} {$round <= $rounds} {incr round} {
    set boxes [violation_boxes $violations]
    if {![llength $boxes]} break
    remove_fillers
    set near [expr {round(0.6 * $dbu)}]
    set areas [lmap box $boxes {lmap value $box {expr {round($value * $dbu)}}}]
    set moved {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set cell [$inst getBBox]
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$cell xMax] >= $x0 - $near && [$cell xMin] <= $x1 + $near &&
            [$cell yMax] >= $y0 - $near && [$cell yMin] <= $y1 + $near} {
          lappend moved $inst
          break
        }
      }
    }
    set step [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set side 1
    foreach inst $moved {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $side * $step}] $y
      set side [expr {-$side}]
    }
    detailed_placement
    check_placement
    set nets {}
    foreach inst $moved {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
    }
    global_route -start_incremental
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    puts "route: round $round moved [llength $moved] cells at [llength $boxes] violations"
    route_details
  }
  return [llength [violation_boxes $violations]]
}

# NEW STARTS
# Where the knots stay, every signal wire is taken up and the route starts
# again on the same guides with another seed. Moving cells took one layout
# from 6 violations to 89 in three rounds, and a new start then routed it
# clean, so each start gets one round of moves. Returns the violations left.
proc start_again {left} {
  global block
  for {set seed 1} {$left > 0 && $seed <= 3} {incr seed} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route: new start with seed $seed at $left violations"
    route_details -or_seed $seed
    set left [untie_knots 1]
  }
  return $left
}

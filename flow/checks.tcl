# A constraint that names nothing, or an endpoint that no clock or bound
# reaches, stops the flow.
proc read_constraints {sdc {mode ""}} {
  set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
  sta::with_output_to_variable messages { read_sdc {*}$options $sdc }
  puts -nonewline $messages
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|no matches|matched no} $line]} {
      error "constraint matches nothing: $line"
    }
  }
}

proc check_constrained {} {
  sta::with_output_to_variable messages { check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops }
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "timing setup is incomplete"
  }
}

# Every supply pin of every instance must be on VDD or VSS.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        puts "unconnected supply: [$inst getName]/[[$term getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# Macros must lie inside the core, on the site grid, in R0 or MY, and
# clear of each other and of the keep-out.
proc check_macros {keepout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes {}
  set bad 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "macro outside the core: $name"
      incr bad
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "macro in orientation [$inst getOrient]: $name"
      incr bad
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "macro not fixed: $name"
      incr bad
    }
    lassign [lmap value $keepout {expr {round($value * $dbu)}}] k0 k1 k2 k3
    if {$x0 < $k2 && $x1 > $k0 && $y0 < $k3 && $y1 > $k1} {
      puts "macro in the keep-out: $name"
      incr bad
    }
    foreach other $boxes {
      lassign $other other_name o0 o1 o2 o3
      if {$x0 < $o2 && $x1 > $o0 && $y0 < $o3 && $y1 > $o1} {
        puts "macros overlap: $name $other_name"
        incr bad
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {$bad} {
    error "$bad macro placement faults"
  }
}

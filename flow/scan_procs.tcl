# The cell output or port that drives a net, and the clock port behind a
# flop's clock pin, through clock gates and buffers.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  foreach port [$net getBTerms] {
    return $port
  }
  return "NULL"
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match *BUF* $master] || [string match INV* $master]} {
      set net [[lindex [lmap term [$cell getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
    } else {
      return ""
    }
  }
}

# The flops in the logic cone of a pin, through buffers and inverters and
# up to a few gates deep. A cone that runs deeper or wider is not a
# synchronizer's and comes back empty.
proc cone_flops {pin depth} {
  set found {}
  set seen {}
  set work [list [list [$pin getNet] 0]]
  while {[llength $work]} {
    set work [lassign $work entry]
    lassign $entry net level
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} continue
    set cell [$driver getInst]
    if {[dict exists $seen $cell]} continue
    dict set seen $cell 1
    if {[dict size $seen] > 64} {
      return {}
    }
    if {[$cell findITerm CLK] ne "NULL"} {
      dict set found $cell 1
      continue
    }
    set master [[$cell getMaster] getName]
    if {![string match *BUF* $master] && ![string match INV* $master]} {
      incr level
      if {$level > $depth} {
        return {}
      }
    }
    foreach term [$cell getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend work [list [$term getNet] $level]
      }
    }
  }
  return [dict keys $found]
}

# Every scan flop with the clock port behind it.
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set domain [clock_domain $inst]
    if {$domain eq ""} {
      error "scan flop without a clock port: [$inst getName]"
    }
    dict set flops $inst $domain
  }
  return $flops
}

# Each synchronizer's stages in order, by first stage. A first stage takes
# one flop of another domain, gated by nothing but its own domain's reset;
# each later stage takes only the stage before it.
proc synchronizers {flops} {
  set first_stages {}
  set next_stage {}
  dict for {inst domain} $flops {
    set sources [lmap flop [cone_flops [$inst findITerm D] 4] {
      expr {[dict exists $flops $flop] ? $flop : [continue]}
    }]
    if {[llength $sources] != 1} continue
    set source [lindex $sources 0]
    if {[dict get $flops $source] ne $domain} {
      lappend first_stages $inst
    } else {
      dict lappend next_stage $source $inst
    }
  }
  set grouped {}
  set found {}
  foreach first $first_stages {
    set members [list $first]
    set stage $first
    while {[dict exists $next_stage $stage] && [llength [dict get $next_stage $stage]] == 1} {
      set stage [dict get $next_stage $stage]
      if {[dict exists $grouped $stage] || $stage in $first_stages} break
      lappend members $stage
      dict set grouped $stage 1
    }
    dict set found $first $members
  }
  return $found
}

# One line of the chain file.
proc chain_record {chain domain flops} {
  set names [lmap flop $flops {string cat \" [string map {\\ \\\\} [$flop getName]] \"}]
  return " {\"chain\": $chain, \"domain\": \"$domain\", \"length\": [llength $flops], \"flops\": \[[join $names ", "]\]}"
}

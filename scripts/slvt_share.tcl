set share_limit 35.0

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

if {[catch {
  set out [require_env CHECK_OUT]
  file mkdir $out
  foreach lef [require_env CHECK_LEFS] {
    if {![file readable $lef]} {
      error "cannot read $lef"
    }
    read_lef $lef
  }
  set top [require_env CHECK_TOP]
  set layout_source [require_env CHECK_DEF]
  if {![file readable $layout_source]} {
    error "cannot read $layout_source"
  }
  read_def $layout_source
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $top} {
    error "$layout_source does not hold $top"
  }

  # COUNT BY FLAVOUR
  # Fill, tap, end cap and decap cells carry no logic and are left out, as
  # are the macros. Every other standard cell counts, buffers and clock
  # cells included.
  set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
  set counts [dict create SLVT 0 LVT 0 RVT 0 SRAM 0]
  set physical 0
  set macros 0
  set problems {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      incr macros
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$type in $physical_types || [string match ENDCAP* $type] || $signal_pins == 0} {
      incr physical
      continue
    }
    if {![$inst isPlaced]} {
      lappend problems "[$inst getName] is not placed"
      continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> suffix]} {
      lappend problems "$name has no threshold flavour in its name"
      continue
    }
    set flavour [dict get {SL SLVT L LVT R RVT SRAM SRAM} $suffix]
    dict incr counts $flavour
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    lappend problems "no standard cell is counted"
  }
  if {[llength $problems] > 0} {
    if {[llength $problems] > 20} {
      set problems [concat [lrange $problems 0 19] [list "and [expr {[llength $problems] - 20}] more"]]
    }
    error [join $problems "\n  "]
  }

  # REPORTS
  set share [expr {100.0 * [dict get $counts SLVT] / $total}]
  set result [expr {$share <= $share_limit ? "pass" : "MISS"}]
  set text [open [file join $out slvt_share.txt] w]
  set csv [open [file join $out slvt_share.csv] w]
  foreach channel [list $text stdout] {
    puts $channel "Threshold flavours of $top"
    puts $channel "Layout: $layout_source"
    puts $channel "Counted: $total placed standard cells. Left out: $physical fill, tap and decap cells, $macros macros."
    puts $channel ""
    puts $channel [format "%-8s %8s %8s" Flavour Cells Share]
    puts $channel [string repeat - 26]
    dict for {flavour count} $counts {
      puts $channel [format "%-8s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
    puts $channel ""
    puts $channel [format "SLVT share %.1f%% against %.0f%%: %s" $share $share_limit $result]
  }
  puts $csv "flavour,cells,share_pct"
  dict for {flavour count} $counts {
    puts $csv [format "%s,%d,%.2f" $flavour $count [expr {100.0 * $count / $total}]]
  }
  puts $csv [format "total,%d,100.00" $total]
  close $text
  close $csv
} message]} {
  puts stderr "slvt-share: cannot measure:\n  $message"
  exit 2
}

if {$result ne "pass"} {
  exit 1
}
exit 0

set skew_limit 80.0
set insertion_limit 350.0
set expected_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}

if {[catch {
  source [file join [file dirname [info script]] load_design.tcl]
  set out [require_env CHECK_OUT]
  file mkdir $out
  set problems {}

  set names [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$names ne [lsort $expected_clocks]} {
    error "the constraints define clocks {$names}, not {$expected_clocks}"
  }

  # A database without every tree is not measured at all, because its
  # clocks stay ideal.
  set missing_trees {}
  foreach name $expected_clocks {
    set direct 0
    foreach source [get_property [get_clocks $name] sources] {
      incr direct [registers_on_port [get_full_name $source]]
    }
    if {$direct > 0} {
      lappend missing_trees "$name has no built tree: $direct registers hang on its port net"
    }
  }
  if {[llength $missing_trees] > 0} {
    error [join $missing_trees "\n  "]
  }

  # SINKS
  # A sink is a clock pin of a register or macro. Clock gates are part of
  # the tree and are not among the registers.
  set summary {}
  set misses 0
  foreach name $expected_clocks {
    set clock [get_clocks $name]
    set source [get_property $clock sources]
    set port_arrival [get_property $source arrival_max_rise]

    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set sinks [get_full_name $pin] $pin
    }
    if {[dict size $sinks] == 0} {
      lappend problems "$name reaches no register"
      continue
    }

    # LATENCIES
    # Each latency is the late arrival of the rising edge at the sink, less
    # the arrival at the clock port, at this corner with the derates of the
    # constraints. Skew is the spread of these latencies over the sinks.
    set earliest ""
    set latest ""
    dict for {sink_name pin} $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend problems "$name has no arrival at $sink_name"
        continue
      }
      set latency [expr {$arrival - $port_arrival}]
      if {$earliest eq "" || $latency < [lindex $earliest 0]} {
        set earliest [list $latency $sink_name]
      }
      if {$latest eq "" || $latency > [lindex $latest 0]} {
        set latest [list $latency $sink_name]
      }
    }
    if {$latest eq ""} {
      continue
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set result [expr {$skew <= $skew_limit && $insertion <= $insertion_limit ? "pass" : "MISS"}]
    if {$result ne "pass"} {
      incr misses
    }
    lappend summary [list $name [dict size $sinks] [lindex $earliest 0] $insertion $skew $result \
                       [lindex $earliest 1] [lindex $latest 1]]
  }

  # REPORTS
  set text [open [file join $out clock_report_$corner_name.txt] w]
  set csv [open [file join $out clock_report_$corner_name.csv] w]
  set header [format "%-9s %6s %12s %12s %9s %6s" Clock Sinks "Earliest ps" "Insertion ps" "Skew ps" Result]
  foreach channel [list $text stdout] {
    puts $channel "Clock trees of $top at the $corner_name corner"
    puts $channel "Layout: $layout_source"
    puts $channel "Parasitics: $parasitics"
    puts $channel "Limits: $skew_limit ps skew, $insertion_limit ps insertion from the clock pin"
    puts $channel "Latency: late arrival of the rising edge at each register or macro clock pin"
    puts $channel "Skew: latest less earliest latency over the clock's sinks"
    puts $channel ""
    puts $channel $header
    puts $channel [string repeat - [string length $header]]
    foreach line $summary {
      lassign $line name count earliest insertion skew result
      puts $channel [format "%-9s %6d %12.1f %12.1f %9.1f %6s" $name $count $earliest $insertion $skew $result]
    }
    puts $channel ""
  }
  puts $text "Earliest and latest sink of each clock:"
  foreach line $summary {
    lassign $line name count earliest insertion skew result first last
    puts $text "  $name: $first, $last"
  }
  puts $csv "clock,sinks,earliest_ps,insertion_ps,skew_ps,skew_limit_ps,insertion_limit_ps,result,earliest_sink,latest_sink"
  foreach line $summary {
    lassign $line name count earliest insertion skew result first last
    puts $csv [format "%s,%d,%.1f,%.1f,%.1f,%.0f,%.0f,%s,%s,%s" $name $count $earliest $insertion $skew \
                 $skew_limit $insertion_limit $result $first $last]
  }
  if {[llength $problems] > 0} {
    puts $text ""
    puts $text "Not measured:"
    foreach problem $problems {
      puts $text "  $problem"
    }
  }
  close $text
  close $csv
  if {[llength $problems] > 0} {
    error [join $problems "\n  "]
  }
} message]} {
  puts stderr "clock-report: cannot measure:\n  $message"
  exit 2
}

if {$misses > 0} {
  puts "clock-report: $misses of [llength $summary] clocks miss a limit at the $corner_name corner"
  exit 1
}
puts "clock-report: all [llength $summary] clocks within limits at the $corner_name corner"
exit 0

set delay_limit 600.0
set spread_limit 100.0
set lanes {0 1 2 3}

# Every pointer bus crosses between exactly one pair of clocks, so the pairs
# name the ten buses.
set expected_pairs {}
foreach lane $lanes {
  lappend expected_pairs "rx_clk$lane core_clk" "core_clk rx_clk$lane"
}
lappend expected_pairs "core_clk tx_clk" "tx_clk core_clk"

if {[catch {
  source [file join [file dirname [info script]] load_design.tcl]
  set out [require_env CHECK_OUT]
  file mkdir $out

  # SOURCE REGISTERS
  # A pointer register is any indexed register whose name ends in gray,
  # after the escapes of the layout's names are taken off.
  set pattern {^(.*gray)\[([0-9]+)\]([^\[\]]*)$}
  if {[info exists ::env(GRAY_PATTERN)] && $::env(GRAY_PATTERN) ne ""} {
    set pattern $::env(GRAY_PATTERN)
  }
  set bits {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [string map {\\ ""} [get_full_name $cell]] -> bus index]} {
      dict lappend bits $bus [list $index $cell]
    }
  }
  set register_clock [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict lappend register_clock [get_full_name $cell] [get_name $clock]
    }
  }
  if {[dict size $bits] == 0} {
    error "no register matches $pattern"
  }

  # CAPTURE REGISTERS
  # The capture flop of each bit is found from the timing graph: every
  # endpoint of the bit that is clocked by another clock. The constraints
  # must bound each such path with set_max_delay, so its arrival counts from
  # the launch clock pin and the launch latency is added back for the spread.
  set measured {}
  set problems {}
  foreach bus [lsort [dict keys $bits]] {
    set indices {}
    foreach bit [lsort -integer -index 0 [dict get $bits $bus]] {
      lassign $bit index cell
      lappend indices $index
      set name [get_full_name $cell]
      set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
      set launch {}
      if {[dict exists $register_clock $name]} {
        set launch [dict get $register_clock $name]
      }
      if {[llength $launch] != 1 || [llength $clock_pin] != 1} {
        error "$name is clocked by [llength $launch] clocks"
      }
      set latency [get_property $clock_pin arrival_max_rise]
      if {![string is double -strict $latency]} {
        error "no clock arrival at [get_full_name $clock_pin]"
      }
      set crossings 0
      foreach path_end [find_timing_paths -from $cell -path_delay max -group_path_count 10000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set capture [get_name [$path_end target_clk]]
        if {$capture eq $launch} {
          continue
        }
        incr crossings
        set capture_pin [get_full_name [$path_end pin]]
        if {![$path_end is_path_delay]} {
          lappend problems "$name to $capture_pin is not bounded by set_max_delay"
          continue
        }
        set delay [expr {([$path_end data_arrival_time] - [$path_end source_clk_latency]) * 1e12}]
        lappend measured [list $bus $index $launch $capture $name $capture_pin $latency $delay \
                            [expr {$latency + $delay}]]
      }
      if {$crossings == 0} {
        lappend problems "$name reaches no register of another clock"
      }
    }
    if {$indices ne [lsort -integer -unique $indices] || [lindex $indices 0] != 0 ||
        [lindex $indices end] != [llength $indices] - 1} {
      error "$bus has bits [join $indices ,], not a contiguous bus from bit 0"
    }
  }

  # BUSES
  set buses {}
  foreach row $measured {
    lassign $row bus index launch capture
    dict lappend buses $bus $row
  }
  set pairs {}
  set summary {}
  set misses 0
  foreach bus [dict keys $buses] {
    set bus_rows [dict get $buses $bus]
    set launches [lsort -unique [lmap row $bus_rows {lindex $row 2}]]
    set captures [lsort -unique [lmap row $bus_rows {lindex $row 3}]]
    if {[llength $launches] != 1 || [llength $captures] != 1} {
      error "$bus crosses from {$launches} to {$captures}"
    }
    set pair "$launches $captures"
    if {[dict exists $pairs $pair]} {
      error "$bus and [dict get $pairs $pair] both cross from $launches to $captures"
    }
    dict set pairs $pair $bus
    set worst [tcl::mathfunc::max {*}[lmap row $bus_rows {lindex $row 7}]]
    set arrivals [lmap row $bus_rows {lindex $row 8}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set bit_count [llength [lsort -unique [lmap row $bus_rows {lindex $row 1}]]]
    set result [expr {$worst <= $delay_limit && $spread <= $spread_limit ? "pass" : "MISS"}]
    if {$result ne "pass"} {
      incr misses
    }
    lappend summary [list $bus $launches $captures $bit_count $worst $spread $result]
  }
  set missing {}
  foreach pair $expected_pairs {
    if {![dict exists $pairs $pair]} {
      lappend missing "[lindex $pair 0] to [lindex $pair 1]"
    }
  }
  foreach pair [dict keys $pairs] {
    if {$pair ni $expected_pairs} {
      lappend problems "[dict get $pairs $pair] crosses from [lindex $pair 0] to [lindex $pair 1], which is no pointer crossing"
    }
  }
  if {[llength $missing] > 0} {
    lappend problems "no Gray pointer bus found from [join $missing {, }]"
  }

  # REPORTS
  set text [open [file join $out gray_bus.txt] w]
  set csv [open [file join $out gray_bus.csv] w]
  set bits_csv [open [file join $out gray_bus_bits.csv] w]
  # RUN
  # The run name and the hash of the layout and its parasitics come from
  # make. A commit hash is left out, because the report is committed with
  # the hand-off views and must not change when only the commit does.
  set run_name unnamed
  if {[info exists ::env(CHECK_RUN)] && $::env(CHECK_RUN) ne ""} {
    set run_name $::env(CHECK_RUN)
  }
  set layout_hash unknown
  if {[info exists ::env(CHECK_LAYOUT_HASH)] && $::env(CHECK_LAYOUT_HASH) ne ""} {
    set layout_hash $::env(CHECK_LAYOUT_HASH)
  }

  set header [format "%-58s %-9s %-9s %-6s %8s %6s %9s %6s %6s  %s" Bus From To Bits \
                "Worst ps" Limit "Spread ps" Limit Result Run]
  foreach channel [list $text stdout] {
    puts $channel "Gray pointer buses of $top at the $corner_name corner"
    puts $channel "Run: $run_name, layout sha256 $layout_hash"
    puts $channel "Layout: $layout_source"
    puts $channel "Parasitics: $parasitics"
    puts $channel "Clocks: [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
    puts $channel "Limits: $delay_limit ps flop to flop for each bit, $spread_limit ps spread for each bus"
    puts $channel "Delay: from the launch clock pin to the capture D pin, late path, launch latency left out"
    puts $channel "Spread: latest less earliest arrival at the capture D pins, from the launch clock port"
    puts $channel ""
    puts $channel $header
    puts $channel [string repeat - [string length $header]]
    foreach line [lsort -index 0 $summary] {
      lassign $line bus launch capture bit_count worst spread result
      puts $channel [format "%-58s %-9s %-9s %-6s %8.1f %6.0f %9.1f %6.0f %6s  %s" $bus $launch $capture \
                       "\[[expr {$bit_count - 1}]:0\]" $worst $delay_limit $spread $spread_limit $result "$run_name $layout_hash"]
    }
    puts $channel ""
  }
  puts $csv "bus,launch_clock,capture_clock,bits,worst_delay_ps,spread_ps,delay_limit_ps,spread_limit_ps,result,run,layout_sha256"
  foreach line [lsort -index 0 $summary] {
    lassign $line bus launch capture bit_count worst spread result
    puts $csv [format "%s,%s,%s,%d,%.1f,%.1f,%.0f,%.0f,%s,%s,%s" $bus $launch $capture $bit_count $worst $spread \
                 $delay_limit $spread_limit $result $run_name $layout_hash]
  }

  set header [format "%-58s %4s %-60s %10s %10s %10s" Bus Bit "Capture pin" "Clock ps" "Delay ps" "Arrival ps"]
  puts $text $header
  puts $text [string repeat - [string length $header]]
  puts $bits_csv "bus,bit,launch_clock,capture_clock,launch_register,capture_pin,launch_clock_latency_ps,delay_ps,arrival_ps"
  foreach row [lsort -index 0 [lsort -integer -index 1 $measured]] {
    lassign $row bus index launch capture cell capture_pin latency delay arrival
    puts $text [format "%-58s %4d %-60s %10.1f %10.1f %10.1f" $bus $index $capture_pin $latency $delay $arrival]
    puts $bits_csv [format "%s,%d,%s,%s,%s,%s,%.1f,%.1f,%.1f" $bus $index $launch $capture $cell $capture_pin $latency $delay $arrival]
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
  close $bits_csv
  if {[llength $problems] > 0} {
    error [join $problems "\n  "]
  }
} message]} {
  puts stderr "gray-bus: cannot measure:\n  $message"
  exit 2
}

if {$misses > 0} {
  puts "gray-bus: $misses of [llength $summary] buses miss a limit"
  exit 1
}
puts "gray-bus: all [llength $summary] buses within limits"
exit 0

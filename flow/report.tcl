# Worst slack and the sum of the negative slacks of each clock, late paths
# at the slow corner and early paths at each corner that the session has.
proc report_slacks {stage file} {
  set corners [lmap corner [sta::corners] {$corner name}]
  set report [open $file w]
  puts $report [format "%s: %-9s %-6s %9s %10s  %s" $stage clock check "WNS ps" "TNS ps" "worst endpoint"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set checks [list [list setup max [lindex $corners 0]]]
    foreach corner $corners {
      lappend checks [list hold min $corner]
    }
    foreach check $checks {
      lassign $check kind delay corner
      set paths [find_timing_paths -path_delay $delay -path_group $name -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      if {![llength $paths]} {
        set paths [find_timing_paths -path_delay $delay -path_group $name -corner $corner -group_path_count 1]
      }
      if {![llength $paths]} {
        puts $report [format "%s: %-9s %-6s %9s" $stage $name $kind "no path"]
        continue
      }
      set worst [lindex $paths 0]
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      puts $report [format "%s: %-9s %-6s %9.1f %10.1f  %s" $stage $name "$kind/$corner" [get_property $worst slack] \
        $total [get_full_name [get_property $worst endpoint]]]
    }
  }
  close $report
}

# Worst slack and the sum of the negative slacks of each clock in each mode,
# late paths at the slow corner and early paths at both corners.
proc report_slacks {stage file} {
  set report [open $file w]
  puts $report [format "%s: %-9s %-17s %9s %10s  %s" $stage clock check "WNS ps" "TNS ps" "worst endpoint"]
  foreach {mode slow fast} {func slow fast shift shift_slow shift_fast} {
    set_mode $mode
    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach check [list [list setup max $slow] [list hold min $slow] [list hold min $fast]] {
        lassign $check kind delay scene
        set paths [find_timing_paths -path_delay $delay -path_group $name -scene $scene \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        if {![llength $paths]} {
          set paths [find_timing_paths -path_delay $delay -path_group $name -scene $scene -group_path_count 1]
        }
        if {![llength $paths]} {
          puts $report [format "%s: %-9s %-17s %9s" $stage $name "$kind/$scene" "no path"]
          continue
        }
        set total 0.0
        foreach path $paths {
          set slack [get_property $path slack]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
          }
        }
        set worst [lindex $paths 0]
        puts $report [format "%s: %-9s %-17s %9.1f %10.1f  %s" $stage $name "$kind/$scene" \
          [get_property $worst slack] $total [get_full_name [get_property $worst endpoint]]]
      }
    }
  }
  set_mode func
  close $report
}

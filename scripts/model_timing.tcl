source [file join [file dirname [info script]] require.tcl]

if {[catch {
  set side [require_env MODEL_SIDE]
  set out [require_env MODEL_OUT]

  # DESIGN
  # The flat side is the routed netlist with its parasitics and the
  # constraints the models were written from. The model side is one
  # instance of the model, wired straight to the ports of a wrapper.
  if {$side eq "flat"} {
    foreach lef [require_env CHECK_LEFS] {
      read_lef [require_file $lef]
    }
    foreach lib [require_env CHECK_LIBS] {
      read_liberty [require_file $lib]
    }
    set_cmd_units -time ps -capacitance fF
    read_verilog [require_file [require_env MODEL_NETLIST]]
    link_design [require_env CHECK_TOP]
    read_spef [require_file [require_env MODEL_SPEF]]
    set ::clock_tree_built 1

    # The port budgets are passed over while the constraints are read,
    # because the model is written without them and one given against a
    # reference pin cannot be unset afterwards.
    foreach command {set_input_delay set_output_delay} {
      rename ::$command ::skipped_$command
      proc ::$command {args} {}
    }
    read_sdc [require_file [require_env MODEL_SDC]]
    foreach command {set_input_delay set_output_delay} {
      rename ::$command {}
      rename ::skipped_$command ::$command
    }
    set_propagated_clock [all_clocks]
  } elseif {$side eq "model"} {
    foreach lef [require_env CHECK_LEFS] {
      read_lef [require_file $lef]
    }
    read_liberty [require_file [require_env MODEL_LIB]]
    set_cmd_units -time ps -capacitance fF
    read_verilog [require_file [require_env MODEL_WRAPPER]]
    link_design [require_env MODEL_WRAPPER_TOP]
    foreach clock [require_env MODEL_CLOCKS] {
      create_clock -name $clock -period 1000 [get_ports $clock]
    }
    # An ideal clock would take the model's own tree delay off every check.
    set_propagated_clock [all_clocks]
    set_load [require_env MODEL_LOAD] [all_outputs]
  } else {
    error "MODEL_SIDE is $side, not flat or model"
  }

  # BOUNDARY
  # Every clock starts at its port with no uncertainty, as the chip sees
  # the model, and each data port gets a zero delay.
  set_clock_uncertainty 0 [all_clocks]
  set clock_ports [require_env MODEL_CLOCKS]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_inputs $port
    }
  }
  set outputs [all_outputs]

  # BOUNDED PORTS
  # A port bounded by set_max_delay -ignore_clock_latency (the resets) is
  # a plain setup or recovery arc in the model, which cannot hold the bound.
  # It is measured as that clocked check, from the early clock arrival at
  # the capture register.
  proc clocked_setup {end} {
    set cell [get_cells -of_objects [$end pin]]
    set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    if {[llength $clock_pin] != 1} {
      error "[get_full_name [$end pin]] has [llength $clock_pin] clock pins"
    }
    set latency [get_property $clock_pin arrival_min_rise]
    return [expr {([$end data_arrival_time] + [$end margin]) * 1e12 - $latency}]
  }

  # MEASUREMENT
  # One clock at a time, so that a path is launched and captured by the
  # same clock. Setup and clock-to-output are the period less the slack,
  # hold the negated hold slack and the early clock-to-output the hold slack.
  set table [open [file join $out ${side}.csv] w]
  puts $table "port,clock,quantity,ps"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock $outputs

    foreach port $data_inputs {
      foreach end [find_timing_paths -from $port -to $clock -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set slack [get_property $end slack]
        if {[$end min_max] eq "max" && [$end is_path_delay]} {
          puts $table [format "%s,%s,setup,%.2f" [get_full_name $port] $name [clocked_setup $end]]
        } elseif {[$end min_max] eq "max"} {
          puts $table [format "%s,%s,setup,%.2f" [get_full_name $port] $name [expr {$period - $slack}]]
        } else {
          puts $table [format "%s,%s,hold,%.2f" [get_full_name $port] $name [expr {-$slack}]]
        }
      }
    }
    foreach port $outputs {
      foreach end [find_timing_paths -from $clock -to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set slack [get_property $end slack]
        if {[$end min_max] eq "max"} {
          puts $table [format "%s,%s,clock_to_output_max,%.2f" [get_full_name $port] $name [expr {$period - $slack}]]
        } else {
          puts $table [format "%s,%s,clock_to_output_min,%.2f" [get_full_name $port] $name $slack]
        }
      }
    }

    unset_input_delay -clock $clock $data_inputs
    unset_output_delay -clock $clock $outputs
  }
  close $table
} message]} {
  puts stderr "model-timing: cannot measure: $message"
  exit 2
}
puts "model-timing: $side measured"
exit 0

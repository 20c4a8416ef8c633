# UNITS
# Times in ps and loads in fF, as in the ASAP7 standard cell libraries.

# TEST CLOCK
# In shift the tester drives all six clock pins from one 100 MHz clock. The
# tx_clk pin gets a clock of its own with the same waveform, so that the TX
# lane pins and the TX chain count from their own tree, which is about 170
# ps shorter than the core tree, as they count from tx_clk in the functional
# mode. Paths between the two clocks are timed as within one clock.
create_clock -name test_clk -period 10000 [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
create_clock -name test_tx_clk -period 10000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks {test_clk test_tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {test_clk test_tx_clk}]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their delays are derated by
# 10% in place of 5%, and their setup and hold checks grow by 10%.
set sram_cells [get_lib_cells {*/fakeram*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# MODE
# Shift holds both scan controls high: the flops take their scan inputs and
# scan_mode keeps every synchronized reset released.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# HOLD MARGIN AT THE DATA INPUTS
# As in the functional constraints, the layout flow sets port_hold_margin
# while it repairs hold, and sign-off reads it as 0.
if {![info exists ::port_hold_margin]} {
  set ::port_hold_margin 0
}

# PORTS
# Every port is timed to its test clock at 40% of its period. The TX lane
# pins and scan chain 4 belong to tx_clk, the rest to the other five trees.
set test_outside [at_mean_arrival test_clk]
set test_tx_outside [at_mean_arrival test_tx_clk]
set clock_ports [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]
set reset_ports [get_ports {core_rst_n rx_rst_n* tx_rst_n}]
set held_ports [get_ports {scan_mode scan_en}]
set tx_ports [get_ports {tx_data* tx_datak* scan_in[4] scan_out[4]}]
set timed_inputs {}
set tx_inputs {}
foreach port [all_inputs] {
  if {$port in $tx_ports} {
    lappend tx_inputs $port
  } elseif {$port ni [concat $clock_ports $reset_ports $held_ports]} {
    lappend timed_inputs $port
  }
}
set timed_outputs {}
set tx_outputs {}
foreach port [all_outputs] {
  if {$port in $tx_ports} {
    lappend tx_outputs $port
  } else {
    lappend timed_outputs $port
  }
}
set_input_delay {*}$test_outside -max 4000 $timed_inputs
set_input_delay {*}$test_outside -min [expr {-$::port_hold_margin}] $timed_inputs
set_output_delay {*}$test_outside -max 4000 $timed_outputs
set_output_delay {*}$test_outside -min 0 $timed_outputs
set_input_delay {*}$test_tx_outside -max 4000 $tx_inputs
set_input_delay {*}$test_tx_outside -min [expr {-$::port_hold_margin}] $tx_inputs
set_output_delay {*}$test_tx_outside -max 4000 $tx_outputs
set_output_delay {*}$test_tx_outside -min 0 $tx_outputs

# RESETS
# Each reset asserts asynchronously and is released through its domain's
# synchronizer, which scan_mode holds released in shift, so the port is
# bounded rather than timed to the clock, and its removal is left out.
set_max_delay -ignore_clock_latency 4000 -from $reset_ports
set_false_path -hold -from $reset_ports

# FUNCTIONAL CROSSINGS
# In shift every flop takes its scan input, so nothing that crosses between
# the functional domains is captured. Each of the six trees is balanced on
# its own, and the lane and TX trees are 100 to 130 ps shorter than the core
# tree, so the hold checks at the functional inputs of the crossings, the
# same paths that the functional constraints bound, are dropped here. The
# scan inputs of the same flops keep their checks. With scan_en high the scan
# flops take SI and never D, which the scan shift simulation of the final
# netlist shows on every chain (make scan-shift).
foreach lane {0 1 2 3} {
  set buffer "u_rx_front.g_lane\[$lane\].u_elastic_buffer"
  set lane_clear "u_rx_front.g_lane\[$lane\].u_lane_rx.u_clear"
  set_false_path -hold -to [get_pins $buffer.u_write_sync.sync_meta*/D]
  set_false_path -hold -to [get_pins $buffer.u_read_sync.sync_meta*/D]
  set_false_path -hold -to [get_pins $buffer.u_clear.u_far_sync.sync_meta*/D]
  set_false_path -hold -to [get_pins $lane_clear.u_far_sync.sync_meta*/D]
  set_false_path -hold -from [get_cells $buffer.g_row*] -to [get_pins u_rx_front.u_rx_deskew.*/D]
}
set_false_path -hold -to [get_pins u_tx_fifo.u_write_sync.sync_meta*/D]
set_false_path -hold -to [get_pins u_tx_fifo.u_read_sync.sync_meta*/D]
set_false_path -hold -to [get_pins u_tx_fifo.u_core_clear.u_far_sync.sync_meta*/D]
set_false_path -hold -to [get_pins u_tx_fifo.u_tx_clear.u_far_sync.sync_meta*/D]
set_false_path -hold -to [get_pins u_tx_fifo.u_status_sync.sync_meta*/D]
set_false_path -hold -from [get_cells u_tx_fifo.g_lane*] -to [get_pins u_tx_fifo.lane_out*/D]

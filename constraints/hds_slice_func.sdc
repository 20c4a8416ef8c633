# UNITS
# Times in ps and loads in fF, as in the ASAP7 standard cell libraries.

# CORE CLOCK
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# LANE AND TRANSMIT CLOCKS
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 1000 [get_ports rx_clk$lane]
}
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks {rx_clk* tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {rx_clk* tx_clk}]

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
# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# HOLD MARGIN AT THE DATA INPUTS
# While the layout flow repairs hold it sets port_hold_margin, which moves
# the earliest arrival at every data input that much earlier, so the paths
# from the ports keep more in hand than the register paths do. Sign-off and
# the hand-off read it as 0.
if {![info exists ::port_hold_margin]} {
  set ::port_hold_margin 0
}
set port_min [expr {-$::port_hold_margin}]

# FABRIC PORT
set core_outside [at_mean_arrival core_clk]
set fabric_inputs [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 425 $fabric_inputs
set_input_delay {*}$core_outside -min $port_min $fabric_inputs
set_output_delay {*}$core_outside -max 425 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# MEMORY PORT
set memory_inputs [get_ports mem_* -filter "direction == input"]
set memory_outputs [get_ports mem_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 375 $memory_inputs
set_input_delay {*}$core_outside -min $port_min $memory_inputs
set_output_delay {*}$core_outside -max 375 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# LINK RECEIVE
# The PHY's data window is defined at the pin, so these delays count from
# the lane clock port and not from the mean arrival at the registers.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list rx_valid$lane rx_data$lane* rx_datak$lane*]]
  set_input_delay -clock rx_clk$lane -max 450 $lane_inputs
  set_input_delay -clock rx_clk$lane -min [expr {350 + $port_min}] $lane_inputs
}

# LINK TRANSMIT
# The PHY takes the lanes in a window at the pin: each output changes 50 to
# 400 ps after tx_clk at the pin, so the delays count from the clock port.
set transmit_outputs [get_ports {tx_data* tx_datak*}]
set_output_delay -clock tx_clk -max 600 $transmit_outputs
set_output_delay -clock tx_clk -min -50 $transmit_outputs

# SCAN PORTS
# Chains 0 to 3 belong to the lanes, chain 4 to tx_clk and chains 5 to 15
# to core_clk, so each scan port is timed to the clock of its chain.
set chain_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 5 ? [lindex $chain_clocks $chain] : "core_clk"}]
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set outside [expr {$clock eq "core_clk" ? $core_outside : [at_mean_arrival $clock]}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min $port_min [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Each reset asserts asynchronously and is released through its domain's
# two-stage synchronizer, so the port is bounded rather than timed to a
# clock, and its removal is left to the synchronizer.
set reset_ports [get_ports {core_rst_n rx_rst_n* tx_rst_n}]
set_max_delay -ignore_clock_latency 376 -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK-DOMAIN CROSSINGS
# Every crossing is bounded flop to flop with the clock latencies ignored,
# and its hold check is dropped because the two clocks have no fixed phase.
# No clock groups are used, so nothing between the domains goes unbounded.
# Each synchronizer is found by its first stage, sync_meta.

# ELASTIC BUFFERS
foreach lane {0 1 2 3} {
  set buffer "u_rx_front.g_lane\[$lane\].u_elastic_buffer"
  set lane_clear "u_rx_front.g_lane\[$lane\].u_lane_rx.u_clear"

  # The write pointer's flight is part of the lane latency budget, so it is
  # held to 250 ps rather than the 600 ps of the other Gray pointers.
  set_max_delay -ignore_clock_latency 250 -from [get_clocks rx_clk$lane] -to [get_cells $buffer.u_write_sync.sync_meta*]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_cells $buffer.u_write_sync.sync_meta*]

  # Gray read pointer back to the lane, one bit changing at a time.
  set_max_delay -ignore_clock_latency 600 -from [get_clocks core_clk] -to [get_cells $buffer.u_read_sync.sync_meta*]
  set_false_path -hold -from [get_clocks core_clk] -to [get_cells $buffer.u_read_sync.sync_meta*]

  # A row is read no sooner than two core edges after the write pointer
  # that covers it is sampled, and it is written at the pointer's own edge,
  # so one core period leaves a full period of margin.
  set_max_delay -ignore_clock_latency 941 -from [get_cells $buffer.g_row*] -to [get_clocks core_clk]
  set_false_path -hold -from [get_cells $buffer.g_row*] -to [get_clocks core_clk]

  # Reset flags and their acknowledges. A flag must stop the far side within
  # the four held cycles before the pointers jump, which leaves over 1.7 ns
  # after the two synchronizer stages; one core period is bound enough.
  set_max_delay -ignore_clock_latency 941 -from [get_clocks rx_clk$lane] -to [get_cells $buffer.u_clear.u_far_sync.sync_meta*]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_cells $buffer.u_clear.u_far_sync.sync_meta*]
  set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_cells $lane_clear.u_far_sync.sync_meta*]
  set_false_path -hold -from [get_clocks core_clk] -to [get_cells $lane_clear.u_far_sync.sync_meta*]
}

# TRANSMIT FIFO
# Gray write and read pointers, one bit changing at a time.
set_max_delay -ignore_clock_latency 600 -from [get_clocks core_clk] -to [get_cells u_tx_fifo.u_write_sync.sync_meta*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_tx_fifo.u_write_sync.sync_meta*]
set_max_delay -ignore_clock_latency 600 -from [get_clocks tx_clk] -to [get_cells u_tx_fifo.u_read_sync.sync_meta*]
set_false_path -hold -from [get_clocks tx_clk] -to [get_cells u_tx_fifo.u_read_sync.sync_meta*]

# A row is read no sooner than two tx_clk edges after its write pointer is
# sampled, so one tx_clk period leaves a full period of margin.
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_tx_fifo.g_lane*] -to [get_clocks tx_clk]
set_false_path -hold -from [get_cells u_tx_fifo.g_lane*] -to [get_clocks tx_clk]

# Reset flags and acknowledges of the two clear sequences, bounded as the
# lanes' are.
set_max_delay -ignore_clock_latency 941 -from [get_clocks tx_clk] -to [get_cells u_tx_fifo.u_core_clear.u_far_sync.sync_meta*]
set_false_path -hold -from [get_clocks tx_clk] -to [get_cells u_tx_fifo.u_core_clear.u_far_sync.sync_meta*]
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_cells u_tx_fifo.u_tx_clear.u_far_sync.sync_meta*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_tx_fifo.u_tx_clear.u_far_sync.sync_meta*]

# The transmit status is a level that changes once per link-up; a core
# period keeps its flight under the synchronizer's own latency.
set_max_delay -ignore_clock_latency 941 -from [get_clocks tx_clk] -to [get_cells u_tx_fifo.u_status_sync.sync_meta*]
set_false_path -hold -from [get_clocks tx_clk] -to [get_cells u_tx_fifo.u_status_sync.sync_meta*]

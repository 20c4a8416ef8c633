create_clock -name core_clk -period 941 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 1000 [get_ports rx_clk$lane]
}
create_clock -name tx_clk -period 1000 [get_ports tx_clk]

# Pointer bits are bounded flop to flop, as in the design's constraints.
set_max_delay -ignore_clock_latency 600 -from [get_cells *_gray*] -to [get_cells *_sync*]
set_false_path -hold -from [get_cells *_gray*] -to [get_cells *_sync*]

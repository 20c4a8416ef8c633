create_clock -name core_clk -period 941 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 1000 [get_ports rx_clk$lane]
}
create_clock -name tx_clk -period 1000 [get_ports tx_clkk]

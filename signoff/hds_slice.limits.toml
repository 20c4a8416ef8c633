# Host data slice: targets of the specification

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer = "M7"                # signal and clock routing on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_256x34 = 1.5

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["rx_clk*", "tx_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                # all six clocks from the test clock
uncertainty_ns = [0.008, 0.030]

# PORTS, FUNCTIONAL MODE

[[timing.port]]
name = ["rx_data*", "rx_datak*", "rx_valid*"]
modes = ["func"]
input_ns = [0.35, 0.45]         # after the lane clock at the pin
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_datak*"]
modes = ["func"]
output_ns = [0.05, 0.40]        # relative to tx_clk at the pin
against = "pin"

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]         # test and other ports
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# PORTS, SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS

[[goal]]
figure = "bench_line_cycles"    # FIGURE line_cycles of the workload run: core cycles per 64-byte line at the link, the slower direction
max = 4.0

[[goal]]
figure = "die_area_um2"         # outline fixed at RTL freeze: 270.648 x 246.24 um
min = 66640
max = 66650

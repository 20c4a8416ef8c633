#!/usr/bin/env python3
import re
import sys

CLOCKS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "tx_clk"]
DETOUR = 8
LATE_BRANCH = 8

lines = ["module hds_slice (" + ", ".join(CLOCKS) + ");"]
lines += [f"  input {clock};" for clock in CLOCKS]
lines.append("")

# CLOCK TREES
# Every clock has a root buffer, and core_clk a long branch to one register,
# so its skew is far over the limit.
for clock in CLOCKS:
    lines.append(f"  BUFx4_ASAP7_75t_L {clock}_root (.A({clock}), .Y({clock}_tree));")
previous = "core_clk_tree"
for stage in range(LATE_BRANCH):
    lines.append(f"  BUFx2_ASAP7_75t_L late_branch_{stage} (.A({previous}), .Y(late_branch_{stage}));")
    previous = f"late_branch_{stage}"
lines.append(f"  DFFHQNx1_ASAP7_75t_L late_flop (.CLK({previous}), .D(late_q), .QN(late_q));")
lines.append("")

# POINTER BUSES
# Two bits a bus. Bit 1 of the TX write pointer takes a detour through a
# chain of buffers, so that bus misses the spread limit.
buses = []
for lane in range(4):
    buses.append((f"lane{lane}_write", f"rx_clk{lane}", "core_clk"))
    buses.append((f"lane{lane}_read", "core_clk", f"rx_clk{lane}"))
buses += [("tx_write", "core_clk", "tx_clk"), ("tx_read", "tx_clk", "core_clk")]
for name, launch, capture in buses:
    for bit in range(2):
        source = f"{name}_q{bit}"
        lines.append(f"  DFFHQNx1_ASAP7_75t_L \\{name}_gray[{bit}] (.CLK({launch}_tree), .D({source}), .QN({source}));")
        data = source
        if name == "tx_write" and bit == 1:
            for stage in range(DETOUR):
                lines.append(f"  BUFx2_ASAP7_75t_L detour_{stage} (.A({data}), .Y(detour_{stage}));")
                data = f"detour_{stage}"
        lines.append(f"  DFFHQNx1_ASAP7_75t_L \\{name}_sync[{bit}] (.CLK({capture}_tree), .D({data}), .QN({name}_s{bit}));")
lines.append("endmodule")

# Every net is declared, since the netlist reader takes no implicit wires.
nets = sorted({net for line in lines for net in re.findall(r"\.\w+\((\w+)\)", line)} - set(CLOCKS))
lines[len(CLOCKS) + 1:len(CLOCKS) + 1] = [f"  wire {net};" for net in nets] + [""]
sys.stdout.write("\n".join(lines) + "\n")

#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

CLOCKS = ("core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "tx_clk")
RESETS = ("core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3", "tx_rst_n")
HELD_HIGH = ("scan_en", "scan_mode")


def fail(message):
    print(f"scan-shift: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_ports(netlist, top):
    text = netlist.read_text()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{netlist} has no module {top}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        fail(f"no ports found in {top} of {netlist}")
    scan_cells = {name.lstrip("\\") for name in re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\S+)\s*\(", body, re.M)}
    return ports, scan_cells


def split_bit(name):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
    if not match:
        fail(f"cannot read the port name {name!r}")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def read_chains(path, ports):
    try:
        description = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    chains = description.get("chains") if isinstance(description, dict) else description
    if not isinstance(chains, list) or not chains:
        fail(f"{path} lists no chains")
    result = []
    for number, chain in enumerate(chains):
        # The layout flow writes the chain number alone, and chain N runs
        # from scan_in[N] to scan_out[N].
        try:
            length = int(chain["length"])
            if "chain" in chain:
                chain.setdefault("name", str(chain["chain"]))
                chain.setdefault("scan_in", f"scan_in[{int(chain['chain'])}]")
                chain.setdefault("scan_out", f"scan_out[{int(chain['chain'])}]")
            scan_in = split_bit(chain["scan_in"])
            scan_out = split_bit(chain["scan_out"])
        except (KeyError, TypeError, ValueError):
            fail(f"chain {number} of {path} needs a chain number or scan_in and scan_out, and a length")
        if length < 1:
            fail(f"chain {number} of {path} has length {length}")
        if "flops" in chain and len(chain["flops"]) != length:
            fail(f"chain {number} of {path} lists {len(chain['flops'])} flops for length {length}")
        # Every SDFH stage drives the next from QN, so a chain inverts once
        # per flop unless the description counts its inversions itself.
        inversions = int(chain.get("inversions", length))
        for (port, bit), direction in ((scan_in, "input"), (scan_out, "output")):
            if port not in ports or ports[port][0] != direction:
                fail(f"chain {number}: {port} is not an {direction} of the netlist")
            if (bit is None) != (ports[port][1] == 0) or (bit is not None and bit >= ports[port][1]):
                fail(f"chain {number}: {port} has no bit {bit}")
        result.append({"name": str(chain.get("name", number)), "length": length,
                       "inverts": inversions % 2, "scan_in": scan_in, "scan_out": scan_out,
                       "flops": [flop.replace("\\", "") for flop in chain.get("flops", [])]})
    for key in ("scan_in", "scan_out"):
        used = [chain[key] for chain in result]
        if len(set(used)) != len(used):
            fail(f"two chains share a {key} bit")
    return result


def bit_expression(port, bit):
    return port if bit is None else f"{port}[{bit}]"


def write_bench(path, top, ports, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", ""]
    count = len(chains)

    # CHAIN TABLE
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(f"1'b{chain['inverts']}" for chain in chains)
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"  localparam bit INVERTS [CHAINS] = '{{{inverts}}};")
    lines.append("")

    # STIMULUS
    lines.append("  logic test_clock = 1'b0;")
    lines.append("  logic reset_level = 1'b1;")
    lines.append("  logic [CHAINS-1:0] chain_in = '0;")
    lines.append("  wire [CHAINS-1:0] chain_out;")
    lines.append("  bit pattern [CHAINS][2*CYCLES];")
    lines.append("  int checked [CHAINS];")
    lines.append("  int mismatches [CHAINS];")
    lines.append("")
    lines.append("  always #5 test_clock = ~test_clock;")
    lines.append("")

    # DESIGN
    drives = {}
    for number, chain in enumerate(chains):
        port, bit = chain["scan_in"]
        drives.setdefault(port, {})[bit] = f"chain_in[{number}]"
    for port, (direction, width) in ports.items():
        if direction == "output":
            lines.append(f"  wire {'[%d:0] ' % (width - 1) if width else ''}seen_{port};")
    lines.append("")
    for number, chain in enumerate(chains):
        port, bit = chain["scan_out"]
        lines.append(f"  assign chain_out[{number}] = {bit_expression('seen_' + port, bit)};")
    lines.append("")
    connections = []
    for port, (direction, width) in ports.items():
        if direction == "output":
            value = f"seen_{port}"
        elif port in CLOCKS:
            value = "test_clock"
        elif port in RESETS:
            value = "reset_level"
        elif port in HELD_HIGH:
            value = "1'b1"
        elif port in drives:
            if width == 0:
                value = drives[port][None]
            else:
                bits = [drives[port].get(bit, "1'b0") for bit in range(width - 1, -1, -1)]
                value = "{" + ", ".join(bits) + "}"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # SHIFT AND COMPARE
    # The resets are held released for the first half and asserted for the
    # second, since scan_mode must keep the synchronized resets inactive.
    lines += [
        "  initial begin",
        "    int unsigned state [CHAINS];",
        "    bit expected;",
        "    bit failed;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] = 32'h2545_F491 + 32'h9E37_79B9 * chain;",
        "    end",
        "    for (int cycle = 0; cycle < 2 * CYCLES; cycle++) begin",
        "      @(negedge test_clock);",
        "      if (cycle == CYCLES) begin",
        "        reset_level = 1'b0;",
        "      end",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTS[chain];",
        "          checked[chain]++;",
        "          if (chain_out[chain] !== expected) begin",
        "            if (mismatches[chain] == 0) begin",
        "              $display(\"SCAN chain %0d first differs at cycle %0d: %b for %b\", chain, cycle, chain_out[chain], expected);",
        "            end",
        "            mismatches[chain]++;",
        "          end",
        "        end",
        "        state[chain] ^= state[chain] << 13;",
        "        state[chain] ^= state[chain] >> 17;",
        "        state[chain] ^= state[chain] << 5;",
        "        pattern[chain][cycle] = state[chain][0];",
        "        chain_in[chain] = state[chain][0];",
        "      end",
        "    end",
        "    failed = 1'b0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"SCAN chain %0d length %0d checked %0d mismatches %0d\", chain, LENGTH[chain], checked[chain], mismatches[chain]);",
        "      if (mismatches[chain] != 0 || checked[chain] == 0) begin",
        "        failed = 1'b1;",
        "      end",
        "    end",
        "    if (failed) begin",
        "      $display(\"SCAN SHIFT FAIL\");",
        "    end else begin",
        "      $display(\"SCAN SHIFT PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="JSON description of the chains")
    parser.add_argument("--top", default="hds_slice")
    parser.add_argument("--models", nargs="+", type=Path, required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command that takes a top and its files")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + args.models:
        if not path.is_file():
            fail(f"{path} does not exist")
    ports, scan_cells = read_ports(args.netlist, args.top)
    chains = read_chains(args.chains, ports)
    for port in ("scan_in", "scan_out"):
        if port in ports and len(chains) != max(ports[port][1], 1):
            fail(f"{len(chains)} chains for {max(ports[port][1], 1)} bits of {port}")
    total = sum(chain["length"] for chain in chains)
    if total != len(scan_cells):
        fail(f"the chains hold {total} flops, the netlist has {len(scan_cells)} scan flops")
    listed = [flop for chain in chains for flop in chain["flops"]]
    if listed and (len(listed) != total or set(listed) != scan_cells):
        strangers = sorted(set(listed) - scan_cells)[:3]
        fail(f"the chains' flops are not the netlist's scan flops, each once (such as {strangers})")

    # Each phase flushes the longest chain twice.
    cycles = 2 * max(chain["length"] for chain in chains) + 32
    args.out.mkdir(parents=True, exist_ok=True)
    bench = args.out / "scan_shift_bench.sv"
    write_bench(bench, args.top, ports, chains, cycles)
    log = args.out / "scan_shift.log"
    command = shlex.split(args.simulator) + ["scan_shift_bench"] + [str(path) for path in args.models] + \
        [str(args.netlist), str(bench)]
    with log.open("w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            fail(f"cannot start the simulator: {error}")
    lines = log.read_text().splitlines()

    # VERDICT
    # Every chain must report and the bench must give one verdict, or the run
    # counts as not run: a crash, a time-out or a missing line fails.
    results = {}
    for line in lines:
        match = re.search(r"SCAN chain (\d+) length (\d+) checked (\d+) mismatches (\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    for line in lines:
        if line.startswith("SCAN chain") and "first differs" in line:
            print(line)
    verdicts = [line.strip() for line in lines if line.strip() in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL")]
    print(f"{'Chain':<8}{'Name':<12}{'Scan in':<14}{'Scan out':<14}{'Length':>8}{'Checked':>9}{'Errors':>8}")
    for number, chain in enumerate(chains):
        length, checked, mismatches = results.get(number, (chain["length"], 0, -1))
        print(f"{number:<8}{chain['name']:<12}{bit_expression(*chain['scan_in']):<14}"
              f"{bit_expression(*chain['scan_out']):<14}{length:>8}{checked:>9}{mismatches:>8}")
    if status != 0 or sorted(results) != list(range(len(chains))) or len(verdicts) != 1:
        fail(f"simulator exit {status}, {len(results)} of {len(chains)} chains reported; see {log}")
    if verdicts != ["SCAN SHIFT PASS"]:
        print(f"scan-shift: FAIL, a chain does not shift its pattern; see {log}")
        sys.exit(1)
    print(f"scan-shift: all {len(chains)} chains shift, {total} flops")


if __name__ == "__main__":
    main()

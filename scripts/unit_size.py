#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from pin_groups import table  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PIN = re.compile(r"[A-E]\d?|CI|CLK|D|SE|SI|ENA|SETN|RESETN|clk|ce_in|we_in|addr_in|wd_in")
STANDARD_CELL = re.compile(r".+_ASAP7_75t_(L|SL|R|SRAM)")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
INVERTER = ("INV", "CKINV")
BUFFER = ("BUF", "HB", "INV", "CKINV")

# Prefixes that the flow's stages give the cells that they add
TIMING_REPAIR = re.compile(r"(rebuffer|split|wire|fanout|load_slew|max_cap|max_length)\d+")
CLOCK_TREE = re.compile(r"clkbuf_\w+|sram_clock_buffer_\d+")
SCAN_BUFFER = re.compile(r"scan_out_buffer_\d+|scan_mode_buffer\d*")

LAYOUT_ROWS = [
    ("scan", "scan flops"),
    ("reset", "reset synchronizer flops"),
    ("gate", "clock gates"),
    ("synthesis", "other gates from synthesis ({inverters} inverters)"),
    ("remap", "gates remapped by setup repair"),
    ("repair", "buffers and inverters of timing and slew repair"),
    ("hold", "hold buffers"),
    ("clock", "clock tree, SRAM clock and ``tx_clk`` root buffers"),
    ("port", "port buffers ({input} input, {output} output)"),
    ("scan_port", "scan output and ``scan_mode`` buffers, tie cells"),
]


def fail(message, status=1):
    print(f"unit_size: {message}", file=sys.stderr)
    sys.exit(status)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}", 2)
    except UnicodeDecodeError:
        fail(f"cannot read {path}: not a text file", 2)


def kind(master):
    return re.match(r"[A-Za-z]+", master).group(0)


# NETLIST
# One flat module of cells. A net is named by its bit, and a bus named
# whole is spread over the bits of its declaration.
class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.ranges = {}
        self.aliases = {}
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read_text(path), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.at = 0
        try:
            self.parse()
        except ValueError as error:
            fail(f"{path}: {error} near token {self.at}")
        if not self.cells:
            fail(f"{path} holds no cells", 2)

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ""

    def next(self):
        if self.at >= len(self.tokens):
            fail(f"{self.path} ends inside a statement")
        token = self.tokens[self.at]
        self.at += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            fail(f"{self.path}: '{token}' expected, '{found}' found near token {self.at}")

    def parse(self):
        while self.at < len(self.tokens):
            word = self.next()
            if word == "module":
                while self.next() != ";":
                    pass
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.cell(word)

    def declaration(self):
        width = None
        token = self.next()
        if token == "[":
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            width = (high, low)
            token = self.next()
        while token != ";":
            if token != ",":
                if width:
                    self.ranges[name_of(token)] = width
            token = self.next()

    def assignment(self):
        target = self.expression()
        self.expect("=")
        source = self.expression()
        self.expect(";")
        if len(target) != len(source):
            fail(f"{self.path}: assignment of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            if left and right:
                self.aliases[left] = right

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while token != "}":
                bits += self.expression()
                token = self.next()
                if token not in (",", "}"):
                    fail(f"{self.path}: '{token}' in a concatenation")
            return bits
        if token[0].isdigit():
            width = int(token.split("'")[0]) if "'" in token else 32
            return [None] * width
        name = name_of(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            return [f"{name}[{bit}]" for bit in spread(high, low)]
        if name in self.ranges:
            return [f"{name}[{bit}]" for bit in spread(*self.ranges[name])]
        return [name]

    def cell(self, master):
        name = name_of(self.next())
        if name in self.cells:
            fail(f"{self.path}: cell {name} appears twice")
        self.cells[name] = master
        pins = {}
        self.expect("(")
        token = self.next()
        while token != ")":
            if token == ".":
                pin = self.next()
                self.expect("(")
                bits = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                pins[pin] = [bit for bit in bits if bit]
            elif token != ",":
                fail(f"{self.path}: cell {name} has a connection by order")
            token = self.next()
        self.expect(";")
        self.pins[name] = pins

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def spread(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# SYNTHESIS REPORTS
def read_registers(path):
    registers = set()
    for line in read_text(path).splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            fail(f"{path}: line '{line}' has too few fields")
        if fields[1] == "kept":
            registers.add(fields[2])
    if not registers:
        fail(f"{path} lists no kept register", 2)
    return registers


def read_cell_report(path):
    masters = Counter()
    total = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 3 and words[0].isdigit() and words[2] == "cells":
            total = int(words[0])
        elif len(words) == 3 and words[0].isdigit() and re.fullmatch(r"[\d.]+", words[1]):
            masters[words[2]] += int(words[0])
    if total is None or not masters:
        fail(f"{path} gives no cell count", 2)
    if sum(masters.values()) != total:
        fail(f"{path}: its masters add up to {sum(masters.values())}, not {total} cells")
    return masters


# UNITS OF THE SYNTHESIZED NETLIST
def unit_of(name):
    return name.split(".")[0] if "." in name else None


def synthesis_units(netlist, registers):
    drivers = {}
    loads = defaultdict(list)
    for name, pins in netlist.pins.items():
        for pin, bits in pins.items():
            output = pin in OUTPUT_PINS
            if not output and not INPUT_PIN.fullmatch(pin):
                fail(f"{netlist.path}: pin {pin} of {netlist.cells[name]} is neither a known input nor output")
            for bit in bits:
                net = netlist.net(bit)
                if output:
                    if net in drivers:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    drivers[net] = name
                else:
                    loads[net].append(name)

    units = {}
    gates = []
    for name, master in netlist.cells.items():
        sequential = kind(master).startswith(("DFF", "SDF", "DHL", "DLL"))
        if name in registers:
            if not sequential:
                fail(f"register {name} of the register list is a {master} in {netlist.path}")
            units[name] = unit_of(name)
        elif sequential:
            fail(f"{name} ({master}) is a register that the register list does not keep")
        elif kind(master).startswith("ICG") or not STANDARD_CELL.fullmatch(master):
            if not unit_of(name):
                fail(f"{name} ({master}) has no unit in its name")
            units[name] = unit_of(name)
        elif unit_of(name):
            units[name] = unit_of(name)
        else:
            gates.append(name)
    missing = registers - set(netlist.cells)
    if missing:
        fail(f"{len(missing)} registers of the register list are not in {netlist.path}, such as {min(missing)}")

    inputs = {name: [netlist.net(bit) for pin, bits in netlist.pins[name].items()
                     if pin not in OUTPUT_PINS for bit in bits] for name in gates}
    outputs = {name: [netlist.net(bit) for pin, bits in netlist.pins[name].items()
                      if pin in OUTPUT_PINS for bit in bits] for name in gates}
    gate_set = set(gates)

    def majority(found):
        if not found:
            return None
        return min(found, key=lambda unit: (-found[unit], unit))

    # Loads first, from the registers back
    order = ordered(gates, lambda name: [cell for net in outputs[name] for cell in loads[net] if cell in gate_set])
    for name in order:
        found = Counter()
        for net in outputs[name]:
            for cell in loads[net]:
                if units.get(cell):
                    found[units[cell]] += 1
        units[name] = majority(found)

    # Then drivers, for gates whose loads have no unit
    order = ordered(gates, lambda name: [drivers[net] for net in inputs[name] if drivers.get(net) in gate_set])
    for name in order:
        if units[name]:
            continue
        found = Counter()
        for net in inputs[name]:
            if units.get(drivers.get(net)):
                found[units[drivers[net]]] += 1
        units[name] = majority(found)

    behind_register = set()
    for name in gates:
        if kind(netlist.cells[name]).startswith(INVERTER):
            if any(drivers.get(net) in registers for net in inputs[name]):
                behind_register.add(name)
    return units, behind_register


# Cells in an order that puts the cells of first(cell) ahead of each cell
def ordered(cells, first):
    waiting = {cell: 0 for cell in cells}
    for cell in cells:
        for earlier in first(cell):
            waiting[earlier] += 1
    ready = [cell for cell, count in waiting.items() if not count]
    order = []
    while ready:
        cell = ready.pop()
        order.append(cell)
        for earlier in first(cell):
            waiting[earlier] -= 1
            if not waiting[earlier]:
                ready.append(earlier)
    if len(order) != len(cells):
        fail(f"{len(cells) - len(order)} gates lie on combinational loops")
    return list(reversed(order))


def synthesis_table(netlist, registers, masters):
    counted = Counter(netlist.cells.values())
    if counted != masters:
        differ = sorted(set(counted) ^ set(masters) | {m for m in counted if counted[m] != masters.get(m)})
        fail(f"{netlist.path} and the cell report differ in {len(differ)} masters, such as {differ[0]}")
    units, behind_register = synthesis_units(netlist, registers)

    macros = {name for name, master in netlist.cells.items() if not STANDARD_CELL.fullmatch(master)}
    wrappers = {units[name] for name in macros}

    # The core reset synchronizer holds two flops only, so it shares a row
    # with the gates that have no unit.
    top_level = {unit for unit in units.values() if unit and unit.endswith("reset_sync")}

    rows = defaultdict(lambda: [0, 0, 0])
    for name in netlist.cells:
        if name in macros:
            continue
        unit = units[name]
        row = "wrappers" if unit in wrappers else "top" if unit in top_level or not unit else unit
        if name in registers:
            rows[row][0] += 1
        elif name in behind_register:
            rows[row][1] += 1
        else:
            rows[row][2] += 1

    lines = []
    order = sorted((row for row in rows if row not in ("wrappers", "top")), key=lambda row: (-sum(rows[row]), row))
    for row in order:
        lines.append([f"``{row}``"] + rows[row])
    if wrappers:
        lines.append([f"SRAM wrappers ({len(wrappers)})"] + rows["wrappers"])
    if "top" in rows:
        lines.append([", ".join(f"``{unit}``" for unit in sorted(top_level)) + ", top" if top_level else "top"]
                     + rows["top"])
    totals = [sum(line[column] for line in lines) for column in (1, 2, 3)]
    lines.append(["total"] + totals)

    standard = sum(count for master, count in masters.items() if STANDARD_CELL.fullmatch(master))
    if sum(totals) != standard:
        fail(f"synthesis table totals {sum(totals)} cells, the cell report {standard}")
    inverters = sum(count for master, count in masters.items() if kind(master).startswith(INVERTER))
    header = ["Unit", "Registers", "Inverters", "Other", "Total"]
    body = [[line[0]] + [number(value) for value in line[1:]] + [number(sum(line[1:]))] for line in lines]
    return table(header, body), {"cells": standard, "inverters": inverters, "behind": totals[1]}


# FINAL LAYOUT
def layout_group(name, master, synthesis, registers):
    if name in registers:
        if kind(master).startswith("SDF"):
            return "scan"
        if kind(master).startswith("DFF") and "reset_sync" in name:
            return "reset"
        return None
    if name in synthesis:
        if kind(synthesis[name]).startswith("ICG"):
            return "gate" if kind(master).startswith("ICG") else None
        if kind(master).startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
            return None
        return "synthesis"
    buffer = kind(master).startswith(BUFFER)
    if re.fullmatch(r"remap\d+", name):
        return "remap"
    if TIMING_REPAIR.fullmatch(name) and buffer:
        return "repair"
    if re.fullmatch(r"hold\d+", name) and buffer:
        return "hold"
    if CLOCK_TREE.fullmatch(name) and buffer:
        return "clock"
    if re.fullmatch(r"input\d+", name) and buffer:
        return "input"
    if re.fullmatch(r"output\d+", name) and buffer:
        return "output"
    if (SCAN_BUFFER.fullmatch(name) and buffer) or kind(master).startswith("TIE"):
        return "scan_port"
    return None


def layout_table(netlist, synthesis, registers):
    groups = Counter()
    inverters = 0
    unknown = []
    for name, master in netlist.cells.items():
        if master.startswith(PHYSICAL_ONLY) or not STANDARD_CELL.fullmatch(master):
            continue
        group = layout_group(name, master, synthesis.cells, registers)
        if not group:
            unknown.append(f"{name} ({master})")
            continue
        groups[group] += 1
        if group == "synthesis" and kind(master).startswith(INVERTER):
            inverters += 1
    if unknown:
        fail(f"{netlist.path}: no group for {len(unknown)} of its cells: {', '.join(unknown[:5])}")
    ports = {"input": number(groups["input"]), "output": number(groups["output"])}
    groups["port"] = groups.pop("input", 0) + groups.pop("output", 0)

    total = sum(groups.values())
    body = [[label.format(inverters=number(inverters), **ports), number(groups[key])] for key, label in LAYOUT_ROWS]
    body.append(["total", number(total)])
    gates = sum(1 for name, master in synthesis.cells.items()
                if STANDARD_CELL.fullmatch(master) and name not in registers and not kind(master).startswith("ICG"))
    return table(["Cells", "Count"], body), {"cells": total, "removed": gates - groups["synthesis"],
                                              "hold": groups["hold"]}


# TABLES
def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description="Cells by unit after synthesis and by group in the final layout.")
    parser.add_argument("--synthesis", required=True, help="synthesized netlist")
    parser.add_argument("--registers", required=True, help="register list of synthesis")
    parser.add_argument("--cells", required=True, help="cell report of synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the final layout")
    parser.add_argument("-o", "--out", help="file for the tables, else standard output")
    args = parser.parse_args()

    for path in (args.synthesis, args.registers, args.cells, args.layout):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {path}", 2)
    registers = read_registers(args.registers)
    masters = read_cell_report(args.cells)
    synthesis = Netlist(args.synthesis)
    layout = Netlist(args.layout)
    first, synthesis_figures = synthesis_table(synthesis, registers, masters)
    second, layout_figures = layout_table(layout, synthesis, registers)

    text = [f".. Written by make unit-size (scripts/unit_size.py) from {args.synthesis},",
            f"   {args.registers}, {args.cells} and {args.layout}.", "", ".. Synthesis by unit", ""]
    text += first + ["", ".. Final layout", ""] + second
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text) + "\n")
    else:
        print("\n".join(text))

    print(f"unit_size: synthesis {number(synthesis_figures['cells'])} standard cells, "
          f"{number(synthesis_figures['inverters'])} inverters, {number(synthesis_figures['behind'])} of them "
          f"behind a register", file=sys.stderr)
    print(f"unit_size: final layout {number(layout_figures['cells'])} standard cells, "
          f"{number(layout_figures['cells'] - synthesis_figures['cells'])} added, "
          f"{number(layout_figures['removed'])} gates of synthesis removed or replaced, "
          f"{number(layout_figures['hold'])} hold buffers", file=sys.stderr)


if __name__ == "__main__":
    main()

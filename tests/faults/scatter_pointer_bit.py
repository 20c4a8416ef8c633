#!/usr/bin/env python3
"""Deliberate test bug: swaps one Gray pointer flop of the placed DEF with
the farthest flop of the same cell, so that its bit leaves the bus's box."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cell", default=r"u_tx_fifo.u_write_pointer.gray\[2\]$_DFFE_PP_")
args = parser.parse_args()

text = Path(args.def_file).read_text()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
components = text[start:end]
placed = re.compile(r"^(\s+- (\S+) (\S+) \+ PLACED )\( (\d+) (\d+) \) (\S+) ;$", re.M)
entries = {match.group(2): match for match in placed.finditer(components)}
if args.cell not in entries:
    raise SystemExit(f"{args.cell} is not a placed component")

# FARTHEST LIKE CELL
pointer = entries[args.cell]
master = pointer.group(3)
x, y = int(pointer.group(4)), int(pointer.group(5))
other = max((entry for name, entry in entries.items() if entry.group(3) == master and name != args.cell),
            key=lambda entry: abs(int(entry.group(4)) - x) + abs(int(entry.group(5)) - y))


def moved(entry, place):
    return f"{entry.group(1)}( {place.group(4)} {place.group(5)} ) {place.group(6)} ;"


swapped = {pointer.group(0): moved(pointer, other), other.group(0): moved(other, pointer)}
components = placed.sub(lambda match: swapped.get(match.group(0), match.group(0)), components)
Path(args.def_file).write_text(text[:start] + components + text[end:])
print(f"scatter_pointer_bit: {args.cell} moved to ({other.group(4)}, {other.group(5)}), {other.group(2)} to ({x}, {y})")

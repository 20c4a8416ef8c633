#!/usr/bin/env python3
"""Writes a run-time copy of a sequential Liberty file whose clock gates
pass the clock without a condition when open.

The kit's clock gates give the CLK to GCLK arc of the open gate the
condition "(ENA) + (!ENA * SE)". With SE held at 1 by case analysis, as in
the shift mode, the open timer then passes no rising edge through the gate,
and the registers behind it go untimed. Sign-off times them. This copy drops that
condition from those arcs only, so that a timing session of the hand-off
set times the same registers. The copy is a build product and is never
committed.
"""
import argparse
import gzip
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
RELATED = re.compile(r"^\s*related_pin\s*:\s*\"?CLK\"?\s*;")
# The condition under which the gate passes the clock. The arc of the
# closed gate, "(!ENA * !SE)", keeps its own.
OPEN_WHEN = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read().split("\n")


def free_gates(lines):
    """Drops the condition of each clock gate's CLK to GCLK arc."""
    out = []
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = timing_depth = None
    timing = []
    dropped = 0
    for line in lines:
        opened = line.count("{")
        closed = line.count("}")
        if timing_depth is None:
            match = CELL.match(line)
            if match:
                cell, cell_depth = match.group(1), depth
            match = PIN.match(line)
            if match and cell is not None:
                pin, pin_depth = match.group(1), depth
            if cell and cell.startswith("ICG") and pin == "GCLK" and TIMING.match(line):
                timing_depth = depth
                timing = [line]
                depth += opened - closed
                continue
            out.append(line)
        else:
            timing.append(line)
        depth += opened - closed
        if timing_depth is not None and depth == timing_depth:
            if any(RELATED.match(one) for one in timing):
                kept = [one for one in timing if not OPEN_WHEN.match(one)]
                dropped += len(timing) - len(kept)
                timing = kept
            out.extend(timing)
            timing_depth = None
        if pin is not None and depth == pin_depth:
            pin = None
        if cell is not None and depth == cell_depth:
            cell = None
    if depth != 0 or timing_depth is not None:
        sys.exit("icg-liberty: unbalanced braces")
    return out, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    args = parser.parse_args()
    lines, dropped = free_gates(read(args.source))
    if dropped == 0:
        sys.exit(f"icg-liberty: no clock gate arc with a condition in {args.source}")
    args.copy.parent.mkdir(parents=True, exist_ok=True)
    args.copy.write_text("\n".join(lines))
    print(f"icg-liberty: {args.copy.name}: {dropped} conditions dropped")


if __name__ == "__main__":
    main()

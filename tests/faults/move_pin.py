#!/usr/bin/env python3
"""Deliberate test bug: moves one memory port pin of the placed DEF from the
south edge to the west edge, below the fabric port's pins."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pin", default="mem_cmd_valid")
args = parser.parse_args()

text = Path(args.def_file).read_text()
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
pins = text[start:end]

# WEST EDGE SLOT
# The pin takes the west pins' layer and shape, one pitch below the lowest
# of them.
west = re.findall(r"\+ LAYER (M\d) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))\s+\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N ;", pins)
west = [(layer, shape, int(x), int(y)) for layer, shape, x, y in west if layer == "M4"]
x = min(x for _layer, _shape, x, _y in west)
ys = sorted(y for _layer, _shape, column, y in west if column == x)
pitch = min(upper - lower for lower, upper in zip(ys, ys[1:]) if upper > lower)
layer, shape = west[0][0], west[0][1]
y = ys[0] - pitch

# MOVED PIN
pattern = re.compile(r"(- " + re.escape(args.pin) + r" \+ NET .*?\+ LAYER )M\d \(.*?\) \(.*?\)(\s+\+ (?:FIXED|PLACED) )\( \d+ \d+ \) N ;", re.S)
pins, count = pattern.subn(lambda match: f"{match.group(1)}{layer} {shape}{match.group(2)}( {x} {y} ) N ;", pins, count=1)
if count != 1:
    raise SystemExit(f"pin {args.pin} not found")
Path(args.def_file).write_text(text[:start] + pins + text[end:])
print(f"move_pin: {args.pin} placed at ({x}, {y}) on {layer}")

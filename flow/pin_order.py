#!/usr/bin/env python3
"""Write the block's pin order from its DEF, one row a signal pin."""

import argparse
import csv
import sys
from pathlib import Path

EDGES = ("north", "east", "south", "west")

# Offsets of a pin shape under each DEF orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_header_and_pins(path):
    """Return the DEF units, the die box and the PINS statements."""
    units = None
    die = None
    statements = []
    inside = False
    finished = False
    pending = []
    if not Path(path).is_file():
        raise SystemExit(f"pin_order: cannot read {path}")
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                finished = True
                break
            pending.extend(words)
            if pending[-1] == ";":
                statements.append(pending[:-1])
                pending = []
    if units is None or die is None or not finished:
        raise SystemExit(f"pin_order: {path} lacks UNITS, DIEAREA or a whole PINS section")
    if pending:
        raise SystemExit(f"pin_order: unterminated pin statement in {path}: {' '.join(pending[:6])}")
    return units, die, statements


def parse_pin(words):
    """Return name, direction, use, shapes and placement of one pin."""
    if words[0] != "-":
        raise SystemExit(f"pin_order: cannot read pin statement {' '.join(words[:6])}")
    pin = {"name": words[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "shapes": [], "placed": None}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1].lower()
            index += 2
        elif word == "USE":
            pin["use"] = words[index + 1]
            index += 2
        elif word == "LAYER":
            # LAYER name [MASK n | SPACING d | DESIGNRULEWIDTH d] ( x y ) ( x y )
            layer = words[index + 1]
            start = words.index("(", index)
            x0, y0 = int(words[start + 1]), int(words[start + 2])
            x1, y1 = int(words[start + 5]), int(words[start + 6])
            pin["shapes"].append((layer, x0, y0, x1, y1))
            index = start + 8
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orientation not in ORIENTATIONS:
                raise SystemExit(f"pin_order: {pin['name']} has orientation {orientation}")
            pin["placed"] = (x, y, orientation)
            index += 6
        else:
            index += 1
    return pin


def locate(pin, units, die):
    """Return the layer, the centre in um and the edge of one placed pin."""
    name = pin["name"]
    if pin["placed"] is None:
        raise SystemExit(f"pin_order: {name} is not placed")
    if len(pin["shapes"]) != 1:
        raise SystemExit(f"pin_order: {name} has {len(pin['shapes'])} shapes, not one")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    origin_x, origin_y, orientation = pin["placed"]
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
    left = origin_x + min(x for x, _ in corners)
    right = origin_x + max(x for x, _ in corners)
    bottom = origin_y + min(y for _, y in corners)
    top = origin_y + max(y for _, y in corners)

    # A pin belongs to the die edge that its shape touches.
    die_left, die_bottom, die_right, die_top = die
    touching = []
    if top >= die_top:
        touching.append("north")
    if right >= die_right:
        touching.append("east")
    if bottom <= die_bottom:
        touching.append("south")
    if left <= die_left:
        touching.append("west")
    if len(touching) != 1:
        where = "no edge" if not touching else " and ".join(touching)
        raise SystemExit(f"pin_order: {name} touches {where}")
    centre = ((left + right) / 2 / units, (bottom + top) / 2 / units)
    return layer, centre, touching[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, statements = read_header_and_pins(args.def_file)
    rows = []
    for words in statements:
        pin = parse_pin(words)
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] not in ("input", "output", "inout"):
            raise SystemExit(f"pin_order: {pin['name']} has no direction")
        layer, (x, y), edge = locate(pin, units, die)
        rows.append((pin["name"], pin["direction"], edge, layer, x, y))
    if not rows:
        raise SystemExit(f"pin_order: {args.def_file} has no signal pins")

    # North and south run west to east, east and west run south to north.
    def position(row):
        _, _, edge, _, x, y = row
        return (EDGES.index(edge), x if edge in ("north", "south") else y, row[0])

    rows.sort(key=position)
    with open(args.out, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
        for name, direction, edge, layer, x, y in rows:
            writer.writerow([name, direction, edge, layer, f"{x:.3f}", f"{y:.3f}"])
    counts = ", ".join(f"{edge} {sum(1 for row in rows if row[2] == edge)}" for edge in EDGES)
    print(f"pin_order: {len(rows)} pins, {counts}")


if __name__ == "__main__":
    sys.exit(main())

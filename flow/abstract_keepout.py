#!/usr/bin/env python3
"""Cuts the reference PLL's keep-out out of every obstruction of the abstract."""

import argparse
import json
import re
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def subtract(rect, hole):
    """The parts of rect outside hole, as at most four rectangles."""
    if not overlaps(rect, hole):
        return [rect]
    x0, y0, x1, y1 = rect
    parts = []
    if hole[1] > y0:
        parts.append([x0, y0, x1, hole[1]])
    if hole[3] < y1:
        parts.append([x0, hole[3], x1, y1])
    band = [max(y0, hole[1]), min(y1, hole[3])]
    if hole[0] > x0:
        parts.append([x0, band[0], hole[0], band[1]])
    if hole[2] < x1:
        parts.append([hole[2], band[0], x1, band[1]])
    return parts


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as written")
    parser.add_argument("--plan", required=True, help="floorplan plan with the keep-out in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    keepout = plan["keepout"]
    die = plan["die"]

    # An edge of the keep-out on the die edge is pushed outward, so that the
    # obstructions' bloat beyond the die leaves no strip across the notch.
    hole = list(keepout)
    for index, outward in ((0, -1), (1, -1), (2, 1), (3, 1)):
        if abs(keepout[index] - die[index]) < 1e-6:
            hole[index] += outward * 1000.0

    lines = Path(args.lef).read_text().splitlines()
    out = []
    section = None
    cut = 0
    layers = set()
    layer = None
    faults = []
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["PIN"]:
            section = "PIN " + words[1]
        elif words[:1] == ["END"] and section == "OBS" and len(words) == 1:
            section = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["POLYGON"] and section:
            faults.append(f"polygon on {layer} in {section}, which this step does not cut")
        match = RECT.match(line)
        if match and section:
            indent = match.group(1)
            rect = [float(value) for value in match.groups()[1:]]
            if section == "OBS":
                parts = subtract(rect, hole)
                if parts != [rect]:
                    cut += 1
                    layers.add(layer)
                for part in parts:
                    out.append(f"{indent}RECT  {' '.join(number(value) for value in part)} ;")
                continue
            if overlaps(rect, keepout):
                faults.append(f"{section} has a shape on {layer} in the keep-out")
        out.append(line)

    if faults:
        for text in faults:
            print(f"abstract: {text}")
        sys.exit(1)
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"abstract: keep-out ({', '.join(number(value) for value in keepout)}) cut from {cut} obstructions "
          f"on {len(layers)} layers")


if __name__ == "__main__":
    main()

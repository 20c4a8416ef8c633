#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def alter_lib(text, pin, timing_type, shift):
    """Adds shift to every value of the pin's first arc of the given type."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"altered-view: no pin {pin} in the model")
    arc = re.compile(r"timing\(\)\s*\{[^{}]*timing_type\s*:\s*" + re.escape(timing_type) + r"\s*;")
    match = arc.search(text, start)
    following = text.find("pin(", start + 1)
    if not match or (following >= 0 and match.start() > following):
        sys.exit(f"altered-view: pin {pin} has no {timing_type} arc")
    depth, end = 0, None
    for position in range(match.start(), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                end = position
                break
    if end is None:
        sys.exit(f"altered-view: the {timing_type} arc of {pin} is not closed")
    body = text[match.start():end]
    changed = re.sub(r'values\(([^)]*)\)',
                     lambda values: "values(" + re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                                      lambda number: f"{float(number.group()) + shift:g}",
                                                      values.group(1)) + ")", body)
    return text[:match.start()] + changed + text[end:]


def alter_lef(text, pin, shift):
    """Moves the pin's shapes along its edge by shift um."""
    block = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not block:
        sys.exit(f"altered-view: no pin {pin} in the abstract")

    def move(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
        if y1 - y0 > x1 - x0:
            x0, x1 = x0 + shift, x1 + shift
        else:
            y0, y1 = y0 + shift, y1 + shift
        return f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"

    moved = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", move, block.group(1))
    return text[:block.start(1)] + moved + text[block.end(1):]


def main():
    parser = argparse.ArgumentParser(description="A copy of a hand-off view with one fault, for a check's self-test.")
    parser.add_argument("kind", choices=("lib", "lef"))
    parser.add_argument("source", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--arc", default="setup_rising", help="Liberty timing_type to change")
    parser.add_argument("--shift", type=float, required=True, help="ps for a model, um for an abstract")
    args = parser.parse_args()

    text = args.source.read_text()
    altered = alter_lib(text, args.pin, args.arc, args.shift) if args.kind == "lib" else alter_lef(text, args.pin, args.shift)
    if altered == text:
        sys.exit("altered-view: nothing changed")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(altered)
    print(f"altered-view: {args.out} is {args.source} with {args.pin} changed by {args.shift:g}")


if __name__ == "__main__":
    main()

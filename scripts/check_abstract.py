#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SUPPLY_NETS = ("VDD", "VSS")
NUMBER = r"-?\d+(?:\.\d+)?"


class Unreadable(Exception):
    pass


# LEF ABSTRACT
def read_lef(path, top):
    """Size, pins and obstructions of the macro, in database units."""
    dbu = 1000
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword == "DATABASE" and len(words) >= 3:
            dbu = int(float(words[2]))
        elif keyword == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif keyword == "SIZE":
            size = (to_dbu(words[1], dbu), to_dbu(words[3], dbu))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if re.fullmatch(NUMBER, word)]
            if len(values) != 4:
                raise Unreadable(f"{path}:{number}: cannot read {raw.strip()}")
            x0, y0, x1, y1 = (to_dbu(value, dbu) for value in values)
            rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(rect)
            else:
                raise Unreadable(f"{path}:{number}: shape outside a pin or OBS")
        elif keyword == "END" and len(words) > 1 and words[1] == top:
            break
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif keyword in ("POLYGON", "PATH", "VIA"):
            raise Unreadable(f"{path}:{number}: {keyword} shapes are not read")
    if macro is None or size is None:
        raise Unreadable(f"{path}: no MACRO {top} with a SIZE")
    return dbu, size, pins, obstructions


def to_dbu(text, dbu):
    return round(float(text) * dbu)


# DEF LAYOUT
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def statements(handle, end):
    """DEF statements of one section, each joined up to its semicolon."""
    text = []
    for raw in handle:
        line = raw.strip()
        if line.startswith(end):
            if text:
                raise Unreadable(f"statement cut off before {end}")
            return
        text.append(line)
        if line.endswith(";"):
            yield " ".join(text)
            text = []
    raise Unreadable(f"no {end}")


def read_def(path, strap_layer):
    dbu = None
    die = None
    pins = {}
    straps = {net: [] for net in SUPPLY_NETS}
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise Unreadable(f"{path}: the die is not a rectangle: {line}")
                die = (min(points[0], points[2]), min(points[1], points[3]),
                       max(points[0], points[2]), max(points[1], points[3]))
            elif re.match(r"PINS \d+", line):
                for statement in statements(handle, "END PINS"):
                    read_def_pin(statement, pins)
            elif re.match(r"SPECIALNETS \d+", line):
                for statement in statements(handle, "END SPECIALNETS"):
                    read_strap(statement, strap_layer, straps)
            elif line.startswith("NETS ") or line.startswith("END DESIGN"):
                break
    if dbu is None or die is None or not pins:
        raise Unreadable(f"{path}: no units, die or pins")
    return dbu, die, pins, straps


def read_def_pin(statement, pins):
    name = statement.split()[1]
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    pin = {"name": name, "direction": direction.group(1) if direction else None,
           "use": use.group(1) if use else "SIGNAL", "shapes": []}
    # Each PORT holds layers and one placement.
    for port in statement.split("+ PORT")[1:] or [statement]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            raise Unreadable(f"pin {name} is not placed")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x0, y0, x1, y1 = (int(value) for value in box)
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    pins[name] = pin


def read_strap(statement, strap_layer, straps):
    net = statement.split()[1]
    if net not in straps:
        return
    for segment in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
        words = segment.split()
        if words[0] != strap_layer:
            continue
        width = int(words[1])
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        if len(points) != 2:
            raise Unreadable(f"{net}: {strap_layer} wire with {len(points)} points: {segment[:80]}")
        (xa, ya), (xb, yb) = points
        xa, ya = int(xa), int(ya)
        xb = xa if xb == "*" else int(xb)
        yb = ya if yb == "*" else int(yb)
        half = width // 2
        # Stripes end flush with their points, as the pins do.
        if xa == xb:
            rect = (xa - half, min(ya, yb), xa + half, max(ya, yb))
        elif ya == yb:
            rect = (min(xa, xb), ya - half, max(xa, xb), ya + half)
        else:
            raise Unreadable(f"{net}: diagonal {strap_layer} wire")
        straps[net].append(rect)


# GEOMETRY
def area(rects):
    """Area of a union of rectangles, by coordinate compression."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def clip(rect, window):
    x0, y0 = max(rect[0], window[0]), max(rect[1], window[1])
    x1, y1 = min(rect[2], window[2]), min(rect[3], window[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def side(rect, die):
    sides = []
    if rect[0] <= die[0] <= rect[2]:
        sides.append("west")
    if rect[0] <= die[2] <= rect[2]:
        sides.append("east")
    if rect[1] <= die[1] <= rect[3]:
        sides.append("south")
    if rect[1] <= die[3] <= rect[3]:
        sides.append("north")
    return "+".join(sides) or "inside"


# CHECKS
def main():
    parser = argparse.ArgumentParser(description="The block's abstract against its final layout.")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--plan", type=Path, required=True, help="floorplan plan with the keep-out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--signal-layers", nargs="+", required=True)
    parser.add_argument("--strap-layer", required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    try:
        lef_dbu, size, lef_pins, obstructions = read_lef(args.lef, args.top)
        def_dbu, die, def_pins, straps = read_def(args.def_file, args.strap_layer)
        keepout_um = json.loads(args.plan.read_text())["keepout"]
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print(f"check-abstract: cannot run: {error}")
        return 2
    if lef_dbu != def_dbu:
        print(f"check-abstract: cannot run: LEF has {lef_dbu} units per um, DEF {def_dbu}")
        return 2
    dbu = def_dbu
    keepout = tuple(round(value * dbu) for value in keepout_um)
    um = lambda value: value / dbu
    faults = []
    lines = []

    # SIZE
    die_size = (die[2] - die[0], die[3] - die[1])
    lines.append(f"size: LEF {um(size[0])} x {um(size[1])}, die {um(die_size[0])} x {um(die_size[1])}")
    if size != die_size:
        faults.append(f"size {um(size[0])} x {um(size[1])} is not the die's {um(die_size[0])} x {um(die_size[1])}")
    # The abstract's origin is the die's lower left corner.
    shift = lambda rect: (rect[0] + die[0], rect[1] + die[1], rect[2] + die[0], rect[3] + die[1])

    # SIGNAL PINS
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(def_signals) - set(lef_signals)):
        faults.append(f"pin {name} is in the DEF only")
    for name in sorted(set(lef_signals) - set(def_signals)):
        faults.append(f"pin {name} is in the LEF only")
    moved = 0
    for name in sorted(set(lef_signals) & set(def_signals)):
        lef_pin, def_pin = lef_signals[name], def_signals[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"pin {name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        lef_shapes = sorted((layer, shift(rect)) for layer, rect in lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        if lef_shapes != def_shapes:
            moved += 1
            describe = lambda shapes: "; ".join(
                f"{layer} {side(rect, die)} ({um(rect[0])}, {um(rect[1])}) ({um(rect[2])}, {um(rect[3])})"
                for layer, rect in shapes)
            faults.append(f"pin {name}: LEF {describe(lef_shapes)}, DEF {describe(def_shapes)}")
        for layer, rect in def_shapes:
            if side(rect, die) == "inside":
                faults.append(f"pin {name} is not on a die edge in the DEF")
    sides = {}
    for pin in def_signals.values():
        for layer, rect in pin["shapes"]:
            key = (side(rect, die), layer)
            sides[key] = sides.get(key, 0) + 1
    lines.append(f"signal pins: LEF {len(lef_signals)}, DEF {len(def_signals)}, {moved} differ in shape, layer or place")
    for (edge, layer), count in sorted(sides.items()):
        lines.append(f"  {edge:<6} {layer:<4} {count} pins")

    # SUPPLY PINS
    for net in SUPPLY_NETS:
        pin = lef_pins.get(net)
        if pin is None:
            faults.append(f"supply pin {net} is missing from the LEF")
            continue
        rects = {shift(rect) for layer, rect in pin["shapes"] if layer == args.strap_layer}
        others = sorted({layer for layer, rect in pin["shapes"] if layer != args.strap_layer})
        if others:
            faults.append(f"supply pin {net} has shapes on {' '.join(others)}, not only {args.strap_layer}")
        strap_rects = set(straps[net])
        lines.append(f"supply {net}: {len(rects)} pin shapes on {args.strap_layer}, {len(strap_rects)} straps in the DEF")
        if not strap_rects:
            faults.append(f"{net} has no {args.strap_layer} straps in the DEF")
        for rect in sorted(rects - strap_rects):
            faults.append(f"supply pin {net} at ({um(rect[0])}, {um(rect[1])}) ({um(rect[2])}, {um(rect[3])}) lies on no strap")
        for rect in sorted(strap_rects - rects):
            faults.append(f"{net} strap at x {um((rect[0] + rect[2]) / 2)} has no pin shape")

    # OBSTRUCTIONS
    # Every signal layer is blocked over the die except the keep-out, which
    # must stay wholly open for the chip's own routing.
    keepout_area = area([keepout])
    for layer in args.signal_layers:
        cover = [shift(rect) for rect in obstructions.get(layer, [])]
        cover += [shift(rect) for pin in lef_pins.values() for pin_layer, rect in pin["shapes"] if pin_layer == layer]
        inside = [clipped for clipped in (clip(rect, die) for rect in cover) if clipped]
        blocked = area(inside)
        in_keepout = area([clipped for clipped in (clip(rect, keepout) for rect in cover) if clipped])
        outside_keepout = blocked - in_keepout
        open_area = area([die]) - keepout_area - outside_keepout
        lines.append(f"obstruction {layer}: {um(um(open_area)):.3f} um2 open outside the keep-out, "
                     f"{um(um(in_keepout)):.3f} of {um(um(keepout_area)):.3f} um2 of the keep-out blocked")
        if open_area > 0:
            faults.append(f"{layer}: {um(um(open_area)):.3f} um2 of the die outside the keep-out is not blocked")
        if in_keepout > 0:
            faults.append(f"{layer}: {um(um(in_keepout)):.3f} um2 of the keep-out is blocked")

    text = [f"Abstract {args.lef} against {args.def_file}",
            f"Keep-out: {keepout_um} um, open on {args.signal_layers[0]} to {args.signal_layers[-1]}", ""]
    text += lines + [""] + [f"fault: {fault}" for fault in faults]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(text) + "\n")
    print("\n".join(text[:len(text) - len(faults)]))
    for fault in faults[:40]:
        print(f"fault: {fault}")
    if len(faults) > 40:
        print(f"... {len(faults) - 40} more in {args.report}")
    if faults:
        print(f"check-abstract: {len(faults)} faults")
        return 1
    print("check-abstract: the abstract matches the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())

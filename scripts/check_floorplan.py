#!/usr/bin/env python3
"""Holds a placed or routed hds_slice to its floorplan and scan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

FAULTS = []


def fault(text):
    FAULTS.append(text)
    print(f"FAIL {text}")


# READERS

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE")
LEF_SECTIONS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")


def read_lef(paths):
    """Pin directions and sizes of the cells and macros, the default width of
    each layer and the shapes of the technology's vias, in um."""
    lef = {"outputs": {}, "sizes": {}, "blocks": set(), "widths": {}, "vias": {}}
    for path in paths:
        kind = name = pin = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if kind is None:
                if words[0] in LEF_BLOCKS and len(words) > 1:
                    kind, name, pin, layer = words[0], words[1], None, None
                    if kind == "MACRO":
                        lef["outputs"][name] = set()
                    elif kind == "VIA":
                        lef["vias"][name] = []
                elif words[0] in LEF_SECTIONS:
                    kind = name = words[0]
                continue
            if words == ["END", name]:
                kind = None
            elif kind == "MACRO":
                if words[:2] == ["CLASS", "BLOCK"] and pin is None:
                    lef["blocks"].add(name)
                elif words[0] == "SIZE":
                    lef["sizes"][name] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    lef["outputs"][name].add(pin)
            elif kind == "LAYER" and words[0] == "WIDTH" and len(words) == 2:
                lef["widths"].setdefault(name, float(words[1]))
            elif kind == "VIA":
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    lef["vias"][name].append((layer, [float(value) for value in words[1:5]]))
    return lef


def statements(lines):
    """DEF statements of one section, from '-' to ';'."""
    text = []
    for line in lines:
        if line.startswith("END "):
            break
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            statement = " ".join(text)
            text = []
            if statement.startswith("-"):
                yield statement


def tokens_of(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def values_after(tokens, key, count, default):
    if key not in tokens:
        return default
    start = tokens.index(key) + 1
    return [int(value) for value in tokens[start:start + count]]


def generated_via(tokens):
    """Shapes of a via that the DEF builds from a via rule."""
    cut_x, cut_y = values_after(tokens, "CUTSIZE", 2, None)
    bottom, cut, top = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
    space_x, space_y = values_after(tokens, "CUTSPACING", 2, [0, 0])
    enclosure = values_after(tokens, "ENCLOSURE", 4, [0, 0, 0, 0])
    rows, columns = values_after(tokens, "ROWCOL", 2, [1, 1])
    origin = values_after(tokens, "ORIGIN", 2, [0, 0])
    offset = values_after(tokens, "OFFSET", 4, [0, 0, 0, 0])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2

    def box(grow_x, grow_y, shift_x, shift_y):
        x, y = origin[0] + shift_x, origin[1] + shift_y
        return [x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y]

    return [(bottom, box(enclosure[0], enclosure[1], offset[0], offset[1])),
            (cut, box(0, 0, 0, 0)),
            (top, box(enclosure[2], enclosure[3], offset[2], offset[3]))]


def fixed_via(tokens):
    shapes = []
    for position, token in enumerate(tokens):
        if token in ("RECT", "POLYGON") and tokens[position - 1] == "+":
            layer = tokens[position + 1]
            numbers = []
            for value in tokens[position + 2:]:
                if value in ("+", ";"):
                    break
                if value not in ("(", ")"):
                    numbers.append(int(value))
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, [min(xs), min(ys), max(xs), max(ys)]))
    return shapes


ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def oriented(box, orient):
    """A via or pin shape turned as DEF orients it about its origin."""
    x0, y0, x1, y1 = box
    turned = {"N": (x0, y0, x1, y1), "W": (-y1, x0, -y0, x1), "S": (-x1, -y1, -x0, -y0),
              "E": (y0, -x1, y1, -x0), "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
              "FE": (-y1, -x1, -y0, -x0), "FW": (y0, x0, y1, x1)}[orient]
    return list(turned)


ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD", "SHIELD")


def route_shapes(tokens, special, design, widths, net_rule):
    """Every wire, via and patch of one net as (layer, box, kind)."""
    shapes = []
    count = len(tokens)
    index = tokens.index("+") if "+" in tokens else count
    while index < count:
        token = tokens[index]
        if token == "+" and index + 1 < count and tokens[index + 1] in ("RECT", "POLYGON") and special:
            layer = tokens[index + 2]
            end = index + 3
            numbers = []
            while end < count and tokens[end] not in ("+", ";", "NEW"):
                if tokens[end] not in ("(", ")"):
                    numbers.append(int(tokens[end]))
                end += 1
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, [min(xs), min(ys), max(xs), max(ys)], "shape"))
            index = end
            continue
        if token == "+" and index + 1 < count and tokens[index + 1] == "VIA" and special:
            name = tokens[index + 2]
            index += 3
            orient = "N"
            if tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            while index < count and tokens[index] == "(":
                x, y = int(tokens[index + 1]), int(tokens[index + 2])
                shapes.extend(via_shapes(design, name, orient, x, y))
                index += 4
            continue
        if token not in ROUTE_STARTS:
            index += 1
            continue

        # One run of wires and vias on one layer
        index += 2 if token == "SHIELD" else 1
        layer = tokens[index]
        index += 1
        if special:
            width = int(tokens[index])
            index += 1
        else:
            width = net_rule.get(layer) or round(widths[layer] * design["dbu"])
        last = last_extension = None
        while index < count:
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                if last is not None and (x, y) != last:
                    reach = max(extension, last_extension)
                    half = width // 2
                    if y == last[1]:
                        box = [min(x, last[0]) - reach, y - half, max(x, last[0]) + reach, y + half]
                    elif x == last[0]:
                        box = [x - half, min(y, last[1]) - reach, x + half, max(y, last[1]) + reach]
                    else:
                        box = [min(x, last[0]) - half, min(y, last[1]) - half,
                               max(x, last[0]) + half, max(y, last[1]) + half]
                    shapes.append((layer, box, "wire"))
                last, last_extension = (x, y), extension
                index = end + 1
            elif token == "+" and index + 1 < count and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif token in ("STYLE", "MASK", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                width = round(widths[layer] * design["dbu"])
                index += 1
            elif token == "RECT":
                end = tokens.index(")", index)
                dx0, dy0, dx1, dy1 = [int(value) for value in tokens[index + 2:end]]
                shapes.append((layer, [last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1], "patch"))
                index = end + 1
            elif token == "VIRTUAL":
                end = tokens.index(")", index)
                values = tokens[index + 2:end]
                last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                index = end + 1
            elif token in ROUTE_STARTS or token in ("+", ";"):
                break
            else:
                orient = "N"
                if index + 1 < count and tokens[index + 1] in ORIENTS:
                    orient = tokens[index + 1]
                    index += 1
                shapes.extend(via_shapes(design, token, orient, *last))
                index += 1
    return shapes


def via_shapes(design, name, orient, x, y):
    if name not in design["vias"]:
        raise ValueError(f"via {name} is defined neither in the DEF nor in the LEF")
    return [(layer, [x + a, y + b, x + c, y + d], "via")
            for layer, box in design["vias"][name] for a, b, c, d in [oriented(box, orient)]]


def read_def(path, lef, keepout):
    """Components, pins, blockages, connections and, for the keep-out and
    the layer rules, the shapes of every net."""
    lines = Path(path).read_text().splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "obstructions": {},
              "special_layers": set(), "routed_layers": set(), "special_signal_layers": set(),
              "m9_wires": {}, "in_keepout": [], "rules": {}}
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = design["dbu"] = int(line.split()[3])
            box = [round(value * dbu) for value in keepout]
            design["vias"] = {name: [(layer, [round(value * dbu) for value in rect]) for layer, rect in shapes]
                              for name, shapes in lef["vias"].items()}
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif line.startswith("VIAS"):
            for statement in statements(lines[index:]):
                tokens = tokens_of(statement)
                design["vias"][tokens[1]] = generated_via(tokens) if "VIARULE" in tokens else fixed_via(tokens)
        elif line.startswith("NONDEFAULTRULES"):
            for statement in statements(lines[index:]):
                design["rules"][statement.split()[1]] = {layer: int(width) for layer, width in
                                                         re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement)}
        elif line.startswith("COMPONENTS"):
            for statement in statements(lines[index:]):
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design["components"][name] = (master, status, int(x), int(y), orient)
                else:
                    name, master = statement.split()[1:3]
                    design["components"][name] = (master, "UNPLACED", 0, 0, "N")
        elif line.startswith("PINS"):
            for statement in statements(lines[index:]):
                name = statement.split()[1]
                net = re.search(r"\+\s+NET\s+(\S+)", statement)
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
                shape = None
                if layer and place:
                    x, y = int(place.group(2)), int(place.group(3))
                    a, b, c, d = oriented([int(value) for value in layer.groups()[1:]], place.group(4))
                    shape = [x + a, y + b, x + c, y + d]
                design["pins"][name] = {"net": net.group(1) if net else None,
                                        "direction": direction.group(1) if direction else None,
                                        "layer": layer.group(1) if layer else None,
                                        "at": (int(place.group(2)), int(place.group(3))) if place else None,
                                        "shape": shape,
                                        "special": "+ SPECIAL" in statement}
        elif line.startswith("BLOCKAGES"):
            for statement in statements(lines[index:]):
                rect = [int(n) for n in re.findall(r"-?\d+", statement.split("RECT", 1)[1])][:4]
                layer = re.search(r"LAYER\s+(\S+)", statement)
                if layer:
                    design["obstructions"].setdefault(layer.group(1), []).append(rect)
                elif "PLACEMENT" in statement:
                    design["blockages"].append(rect)
        elif line.startswith(("SPECIALNETS", "NETS")):
            special = line.startswith("SPECIALNETS")
            for statement in statements(lines[index:]):
                tokens = tokens_of(statement)
                name = tokens[1]
                use = re.search(r"\+\s+USE\s+(\S+)", statement)
                supply = bool(use) and use.group(1) in ("POWER", "GROUND")
                if not special:
                    connections = statement.split(" + ", 1)[0]
                    design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", statement)
                net_rule = design["rules"].get(rule.group(1), {}) if rule else {}
                for layer, shape, kind in route_shapes(tokens, special, design, lef["widths"], net_rule):
                    if overlaps(shape, box):
                        design["in_keepout"].append((name, layer, kind, special, shape))
                    if not layer.startswith("M"):
                        continue
                    if special and supply:
                        design["special_layers"].add(layer)
                        if layer == "M9" and kind == "wire":
                            design["m9_wires"].setdefault(name, []).append(shape)
                    elif special:
                        design["special_signal_layers"].add(layer)
                    else:
                        design["routed_layers"].add(layer)
    return design


def layer_number(name):
    return int(name.lstrip("M"))


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


# CHECKS

def check_settings(settings, limits):
    expected = {"CORE_UTILIZATION": "48", "CORE_ASPECT": "1.1", "KEEPOUT_SIZE": "12 16",
                "SCAN_CHAINS": "16", "PIN_LAYERS": "M4 M5"}
    for key, value in expected.items():
        if settings.get(key) != value:
            fault(f"setting {key} is {settings.get(key)!r}, not {value!r}")
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        top = settings.get(key, "").split("-")[-1]
        if not top.startswith("M") or layer_number(top) > 7:
            fault(f"setting {key} reaches {top or 'nothing'}, above M7")
    if limits and 'top_layer = "M7"' not in Path(limits).read_text():
        fault("the limits do not keep signals to M7")


def check_outline(design, plan, report, settings):
    die = design["die"]
    dbu = design["dbu"]
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    if abs(width / height - 1.1) > 0.01:
        fault(f"die is {width:.2f} x {height:.2f} um, {width / height:.3f}:1 and not 1.1:1")

    # FIXED OUTLINE
    try:
        core = [float(value) for value in settings["CORE_SIZE"].split()]
        margin = float(settings["CORE_MARGIN"])
    except (KeyError, ValueError):
        core = None
        fault("the settings do not fix the outline (CORE_SIZE and CORE_MARGIN)")
    if core and (abs(width - core[0] - 2 * margin) > 0.001 or abs(height - core[1] - 2 * margin) > 0.001):
        fault(f"die is {width:.3f} x {height:.3f} um, not the fixed core {core[0]} x {core[1]} um "
              f"with a {margin} um margin")
    measured = {}
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            measured[words[0]] = float(words[1])
    utilization = measured.get("utilization_pct")
    if utilization is None or abs(utilization - 48.0) > 0.5:
        fault(f"starting utilization is {utilization}%, not 48% within 0.5")
    print(f"outline: die {width:.2f} x {height:.2f} um, starting utilization {utilization}%")


def check_keepout(design, plan, sizes):
    dbu = design["dbu"]
    box = [round(value * dbu) for value in plan["keepout"]]
    die = design["die"]
    if abs((box[2] - box[0]) - 12 * dbu) > 0.06 * dbu or abs((box[3] - box[1]) - 16 * dbu) > 0.01 * dbu:
        fault(f"keep-out is {(box[2] - box[0]) / dbu} x {(box[3] - box[1]) / dbu} um, not 12 x 16")
    if box[3] != die[3] or abs((box[0] + box[2]) / 2 - (die[0] + die[2]) / 2) > 0.06 * dbu:
        fault("keep-out is not at the middle of the north edge")
    if not any(overlaps(block, box) and block[0] <= box[0] and block[2] >= box[2] for block in design["blockages"]):
        fault("keep-out has no placement blockage")

    # OBSTRUCTIONS
    def covers(rect):
        return rect[0] <= box[0] and rect[1] <= box[1] and rect[2] >= box[2] and rect[3] >= box[3]

    for layer in (f"M{number}" for number in range(1, 10)):
        if not any(covers(rect) for rect in design["obstructions"].get(layer, [])):
            fault(f"keep-out has no routing obstruction on {layer}")

    # CELLS AND FILL
    cells, fill = [], []
    for name, (master, status, x, y, orient) in design["components"].items():
        if status == "UNPLACED" or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if overlaps([x, y, x + round(w * dbu), y + round(h * dbu)], box):
            (fill if master.startswith(("FILLER", "DECAP")) else cells).append(name)
    if cells:
        fault(f"{len(cells)} instances in the keep-out, such as {cells[0]}")
    if fill:
        fault(f"{len(fill)} fill cells in the keep-out, such as {fill[0]}")
    for name, pin in design["pins"].items():
        x, y = pin["at"] or (None, None)
        shape = pin["shape"] or ([x - 1, y - 1, x + 1, y + 1] if pin["at"] else None)
        if shape and overlaps(shape, box):
            fault(f"pin {name} lies in the keep-out")

    # WIRES, VIAS AND STRAPS
    found = {}
    for net, layer, kind, special, shape in design["in_keepout"]:
        key = ("special " if special else "") + f"{kind} on {layer}"
        found.setdefault(key, []).append((net, shape))
    for key, shapes in sorted(found.items()):
        net, shape = shapes[0]
        where = ", ".join(f"{value / dbu:g}" for value in shape)
        fault(f"keep-out holds {len(shapes)} {key}, such as net {net} at ({where})")
    print(f"keep-out: {len(cells) + len(fill)} cells and {len(design['in_keepout'])} shapes in it")


def edge_of(name):
    if name.startswith(("rx_", "tx_")):
        return "north"
    if name.startswith("fab_") or name in ("core_clk", "core_rst_n"):
        return "west"
    if name.startswith("mem_"):
        return "south"
    if name.startswith("scan_"):
        return "east"
    return None


def check_pins(design, plan):
    dbu = design["dbu"]
    die = design["die"]
    keep_west, keep_east = [round(value * dbu) for value in (plan["keepout"][0], plan["keepout"][2])]
    lane_spans = {}
    placed = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        port = name.split("[")[0]
        edge = edge_of(port)
        if edge is None:
            fault(f"pin {name} belongs to no interface")
            continue
        if pin["at"] is None:
            fault(f"pin {name} is not placed")
            continue
        placed += 1
        x, y = pin["at"]
        x0, y0, x1, y1 = pin["shape"] or (pin["at"] * 2)
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            fault(f"pin {name} reaches beyond the die")
        touched = [side for side, touches in (("north", y1 >= die[3]), ("south", y0 <= die[1]),
                                             ("west", x0 <= die[0]), ("east", x1 >= die[2])) if touches]
        actual = touched[0] if len(touched) == 1 else None
        if actual != edge:
            fault(f"pin {name} is on the {actual} edge, not the {edge}")
        layer = "M5" if edge in ("north", "south") else "M4"
        if pin["layer"] != layer:
            fault(f"pin {name} is on {pin['layer']}, not {layer}")
        match = re.match(r"(rx|tx)_\D+?(\d)$", port)
        if match and edge == actual == "north":
            lane_spans.setdefault(int(match.group(2)), []).append(x)
        if port in ("tx_clk", "tx_rst_n") and min(abs(x - keep_west), abs(x - keep_east)) > 5 * dbu:
            fault(f"pin {name} is not beside the keep-out")
    for lane in range(4):
        if lane not in lane_spans:
            fault(f"lane {lane} has no pins on the north edge")
    if len(lane_spans) == 4:
        spans = [(min(lane_spans[lane]), max(lane_spans[lane])) for lane in range(4)]
        for lane in range(3):
            if spans[lane][1] >= spans[lane + 1][0]:
                fault(f"lanes {lane} and {lane + 1} are not in order from west to east")
        if spans[1][1] > keep_west or spans[2][0] < keep_east:
            fault("lanes 0 and 1 are not west of the keep-out, or lanes 2 and 3 not east of it")
    print(f"pins: {placed} placed on their interfaces' edges")


def check_macros(design, sizes, blocks):
    dbu = design["dbu"]
    core = design["core"]
    boxes = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in blocks:
            continue
        w, h = sizes[master]
        box = [x, y, x + round(w * dbu), y + round(h * dbu)]
        if orient not in ("N", "FN"):
            fault(f"macro {name} is in orientation {orient}, not R0 (N) or MY (FN)")
        if status != "FIXED":
            fault(f"macro {name} is {status}, not fixed")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fault(f"macro {name} lies outside the core")
        for other, other_box in boxes:
            if overlaps(box, other_box):
                fault(f"macros {name} and {other} overlap")
        boxes.append((name, box))
    if len(boxes) != 8:
        fault(f"{len(boxes)} macros, not 8")
    print(f"macros: {len(boxes)} in R0 or MY")


def check_layers(design, routed):
    routed_layers = design["routed_layers"]
    high = sorted(layer for layer in routed_layers if layer_number(layer) > 7)
    if high:
        fault(f"signal wires on {', '.join(high)}")
    if design["special_signal_layers"]:
        fault(f"special wiring of signal nets on {', '.join(sorted(design['special_signal_layers']))}")
    if routed and not routed_layers:
        fault("the layout holds no signal wire")

    if not {"M8", "M9"} <= design["special_layers"]:
        fault("the supply grid has no straps on M8 and M9")
    print(f"layers: signals on {', '.join(sorted(routed_layers, key=layer_number)) or 'none'}, "
          f"supplies on {', '.join(sorted(design['special_layers'], key=layer_number))}")


def check_bumps(design, plan, config):
    """Every feed point of a bump lies on an M9 wire of its net and outside
    the keep-out, and the sign-off configuration names the plan's points."""
    dbu = design["dbu"]
    keepout = [round(value * dbu) for value in plan["keepout"]]

    def feeds(bump):
        return bump.get("sources", [bump.get("source")])

    def on_strap(net, x, y, where):
        point = [round(x * dbu), round(y * dbu)]
        if point[0] >= keepout[0] and point[0] <= keepout[2] and point[1] >= keepout[1] and point[1] <= keepout[3]:
            fault(f"{where} feed point of {net} at ({x}, {y}) lies in the keep-out")
        if not any(wire[0] <= point[0] <= wire[2] and wire[1] <= point[1] <= wire[3]
                   for wire in design["m9_wires"].get(net, [])):
            fault(f"{where} feed point of {net} at ({x}, {y}) is on no M9 wire of its net")

    for bump in plan.get("bumps", []):
        for layer, x, y in feeds(bump):
            on_strap(bump["net"], x, y, f"bump ({bump['x']}, {bump['y']})")
    if config:
        import tomllib
        sources = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
        for net in ("VDD", "VSS"):
            planned = sorted(tuple(point) for bump in plan.get("bumps", []) if bump["net"] == net for point in feeds(bump))
            configured = sorted(tuple(point) for point in sources.get(net, []))
            if planned != configured:
                fault(f"the sign-off configuration's {len(configured)} feed points of {net} are not the plan's {len(planned)}")
            for layer, x, y in configured:
                on_strap(net, x, y, "sign-off")
    print(f"bumps: {len(plan.get('bumps', []))} sites")


def check_chains(design, outputs, chain_count, chain_file):
    """Trace every chain from scan_in to scan_out through the scan pins, and
    the clock port of each flop through buffers and clock gates. With a
    chain file, each traced order must be the file's."""
    listed = {}
    if chain_file:
        listed = {entry["chain"]: [flop.replace("\\", "") for flop in entry["flops"]]
                  for entry in json.loads(Path(chain_file).read_text())}
    driver, loads = {}, {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads.setdefault(net, []).append(("PIN", pin))
                else:
                    driver[net] = ("PIN", pin)
                continue
            master = design["components"].get(component, (None,))[0]
            if pin in outputs.get(master, ()):
                driver[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            net_of[(component, pin)] = net

    def passes(component, pin):
        master = design["components"][component][0]
        return pin == "A" and ("BUF" in master or master.startswith(("INV", "CKINV")))

    def clock_port(component):
        net = net_of.get((component, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "PIN":
                return pin
            master = design["components"][cell][0]
            if master.startswith("ICG"):
                net = net_of.get((cell, "CLK"))
            elif "BUF" in master or master.startswith(("INV", "CKINV")):
                net = net_of.get((cell, "A"))
            else:
                return None
        return None

    expected = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "tx_clk"] + ["core_clk"] * (chain_count - 5)
    scan_flops = {name for name, (master, *_rest) in design["components"].items() if master.startswith("SDFH")}
    stitched = set()
    for chain in range(chain_count):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None and len(order) <= len(scan_flops):
            next_flop = None
            pending = [net]
            seen = set()
            # Follow the chain through buffers and inverters only.
            while pending and next_flop is None:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for component, pin in loads.get(current, []):
                    if component == "PIN":
                        continue
                    if pin == "SI":
                        next_flop = component
                        break
                    if passes(component, pin):
                        pending.append(net_of.get((component, "Y")))
            if next_flop is None:
                break
            order.append(next_flop)
            net = net_of.get((next_flop, "QN"))
        end_nets = {net}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for component, pin in loads.get(current, []):
                if component != "PIN" and passes(component, pin):
                    out = net_of.get((component, "Y"))
                    if out not in end_nets:
                        end_nets.add(out)
                        frontier.append(out)
        if not any(("PIN", f"scan_out[{chain}]") in loads.get(current, []) for current in end_nets):
            fault(f"chain {chain} does not end on scan_out[{chain}]")
        domains = {clock_port(flop) for flop in order}
        if not order:
            fault(f"chain {chain} holds no flop")
        elif domains != {expected[chain]}:
            fault(f"chain {chain} crosses domains {sorted(str(d) for d in domains)}, expected {expected[chain]}")
        if order and re.search(r"\.sync_meta\b", order[-1].replace("\\", "")):
            fault(f"chain {chain} ends on a synchronizer's first stage, {order[-1]}")
        for position, flop in enumerate(order[:-1]):
            plain = flop.replace("\\", "")
            if ".sync_meta" in plain:
                follower = order[position + 1].replace("\\", "")
                if follower != plain.replace(".sync_meta", ".sync_out"):
                    fault(f"chain {chain}: first stage {plain} is followed by {follower}, not its second stage")
        if chain_file:
            traced = [flop.replace("\\", "") for flop in order]
            expected_order = listed.get(chain, [])
            if traced != expected_order:
                step = next((k for k, (a, b) in enumerate(zip(traced, expected_order)) if a != b),
                            min(len(traced), len(expected_order)))
                fault(f"chain {chain} holds {len(traced)} flops and the chain file {len(expected_order)}, "
                      f"and they part at position {step}")
        stitched |= set(order)
        print(f"chain {chain}: {len(order)} flops on {', '.join(sorted(str(d) for d in domains))}")
    unstitched = scan_flops - stitched
    if unstitched:
        fault(f"{len(unstitched)} scan flops are on no chain, such as {sorted(unstitched)[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits")
    parser.add_argument("--signoff")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--chains", help="chain file that the traced chains must match")
    parser.add_argument("--routed", action="store_true", help="the DEF must hold routed signal wires")
    args = parser.parse_args()

    settings = read_settings(args.config)
    plan = json.loads(Path(args.plan).read_text())
    lef = read_lef(args.lef)
    outputs, sizes, blocks = lef["outputs"], lef["sizes"], lef["blocks"]
    try:
        design = read_def(args.def_file, lef, plan["keepout"])
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot read {args.def_file}: {error!r}")
        sys.exit(2)
    dbu = design["dbu"]
    design["core"] = [round(value * dbu) for value in plan["core"]]

    check_settings(settings, args.limits)
    check_outline(design, plan, args.report, settings)
    check_keepout(design, plan, sizes)
    check_pins(design, plan)
    check_macros(design, sizes, blocks)
    check_layers(design, args.routed)
    check_bumps(design, plan, args.signoff)
    check_chains(design, outputs, int(settings.get("SCAN_CHAINS", 16)), args.chains)

    if FAULTS:
        print(f"check_floorplan: {len(FAULTS)} faults")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()

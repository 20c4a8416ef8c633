#!/usr/bin/env python3
"""Holds a placed hds_slice to its floorplan and scan targets."""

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


def read_lef(paths):
    """Pin directions and sizes of the cells and macros."""
    outputs, sizes, blocks = {}, {}, set()
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                outputs[macro] = set()
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                blocks.add(macro)
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
    return outputs, sizes, blocks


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


def read_def(path):
    lines = Path(path).read_text().splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "obstructions": {}, "special_layers": set()}
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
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
                layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
                design["pins"][name] = {"net": net.group(1) if net else None,
                                        "direction": direction.group(1) if direction else None,
                                        "layer": layer.group(1) if layer else None,
                                        "at": (int(place.group(2)), int(place.group(3))) if place else None,
                                        "special": "+ SPECIAL" in statement}
        elif line.startswith("BLOCKAGES"):
            for statement in statements(lines[index:]):
                rect = [int(n) for n in re.findall(r"-?\d+", statement.split("RECT", 1)[1])][:4]
                layer = re.search(r"LAYER\s+(\S+)", statement)
                if layer:
                    design["obstructions"].setdefault(layer.group(1), []).append(rect)
                elif "PLACEMENT" in statement:
                    design["blockages"].append(rect)
        elif line.startswith("SPECIALNETS"):
            for statement in statements(lines[index:]):
                design["special_layers"] |= set(re.findall(r"(?:NEW|ROUTED|FIXED|SHIELD)\s+(M\d+)", statement))
                straps = re.findall(r"(?:NEW|ROUTED|FIXED)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+\d+\s*\)\s+\(\s*(?:\*|\2)\s", statement)
                design.setdefault("top_straps", {})[statement.split()[1]] = [(int(x), int(w)) for w, x in straps]
        elif line.startswith("NETS"):
            for statement in statements(lines[index:]):
                name = statement.split()[1]
                design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                design.setdefault("routed_layers", set()).update(re.findall(r"(?:NEW|ROUTED|FIXED)\s+(M\d+)", statement))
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
    inside = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if status == "UNPLACED" or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if overlaps([x, y, x + round(w * dbu), y + round(h * dbu)], box):
            inside.append(name)
    if inside:
        fault(f"{len(inside)} instances in the keep-out, such as {inside[0]}")
    for name, pin in design["pins"].items():
        if pin["at"] and not pin["special"] and box[0] < pin["at"][0] < box[2] and pin["at"][1] > box[1]:
            fault(f"pin {name} lies in the keep-out")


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
        actual = {die[3]: "north", die[1]: "south"}.get(y) or {die[0]: "west", die[2]: "east"}.get(x)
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


def check_layers(design):
    routed = design.get("routed_layers", set())
    high = sorted(layer for layer in routed if layer_number(layer) > 7)
    if high:
        fault(f"signal wires on {', '.join(high)}")

    if not {"M8", "M9"} <= design["special_layers"]:
        fault("the supply grid has no straps on M8 and M9")


def check_bumps(design, plan, config):
    """Every bump site feeds an M9 strap of its own net, and the sign-off
    configuration names the same feed points."""
    dbu = design["dbu"]
    straps = design.get("top_straps", {})
    def feeds(bump):
        return bump.get("sources", [bump.get("source")])

    for bump in plan.get("bumps", []):
        for layer, x, y in feeds(bump):
            if not any(abs(round(x * dbu) - centre) <= width // 2 for centre, width in straps.get(bump["net"], [])):
                fault(f"bump {bump['net']} at ({bump['x']}, {bump['y']}) has no M9 strap of its net under its feed point")
    if config:
        import tomllib
        sources = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
        for net in ("VDD", "VSS"):
            planned = sorted(tuple(point) for bump in plan.get("bumps", []) if bump["net"] == net for point in feeds(bump))
            configured = sorted(tuple(point) for point in sources.get(net, []))
            if planned != configured:
                fault(f"the sign-off configuration feeds {net} at {len(configured)} points, not at the plan's {len(planned)} feed points")
    print(f"bumps: {len(plan.get('bumps', []))} sites")


def check_chains(design, outputs, chain_count):
    """Trace every chain from scan_in to scan_out through the scan pins, and
    the clock port of each flop through buffers and clock gates."""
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
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    plan = json.loads(Path(args.plan).read_text())
    outputs, sizes, blocks = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    design["core"] = [round(value * dbu) for value in plan["core"]]

    check_settings(settings, args.limits)
    check_outline(design, plan, args.report, settings)
    check_keepout(design, plan, sizes)
    check_pins(design, plan)
    check_macros(design, sizes, blocks)
    check_layers(design)
    check_bumps(design, plan, args.signoff)
    check_chains(design, outputs, int(settings.get("SCAN_CHAINS", 16)))

    if FAULTS:
        print(f"check_floorplan: {len(FAULTS)} faults")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Outline, macro places and pin order of hds_slice, from the synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
WIDE_SPACING = 1.0  # M8 and M9 spacing beside a strap 1 um wide or more


def snap(value, step, origin=0.0):
    return round(origin + round((value - origin) / step) * step, 4)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_netlist(path, top):
    """Instances by master, and the top's ports as (name, direction, width)."""
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S).group(1)
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((name, direction, width))
    instances = re.findall(r"^\s*(\w+)\s+(\S+)\s*\(", body, re.M)
    instances = [(master, name.lstrip("\\")) for master, name in instances
                 if master not in ("module", "input", "output", "wire", "assign")]
    return instances, ports


def count_taps(core_width, core_height, distance, cut_heights):
    """Taps as the tap inserter places them: two end caps in every row and
    two more for each row that a macro or the keep-out cuts, and taps
    staggered so that each row holds one every four distances."""
    rows = int(core_height / ROW_HEIGHT)
    per_row = 2 + math.ceil(core_width / (4 * distance))
    cut_rows = sum(math.ceil(height / ROW_HEIGHT) for height in cut_heights)
    return rows * per_row + 2 * cut_rows


# OUTLINE

def outline(args, instances, sizes, scan_map, macro_masters):
    cell_area = 0.0
    macro_area = 0.0
    for master, _ in instances:
        master = scan_map.get(master, master)
        width, height = sizes[master]
        if master in macro_masters:
            macro_area += width * height
        else:
            cell_area += width * height

    # The tap count depends on the outline, so settle both together.
    tap_width, tap_height = sizes[args.tap_cell]
    cut_heights = [sizes[master][1] + 2 * args.halo for master, _ in instances if master in macro_masters]
    cut_heights.append(args.keepout[1])
    taps = 0
    if args.core:
        core_width, core_height = args.core
        if snap(core_width, SITE_WIDTH) != core_width or snap(core_height, 2 * ROW_HEIGHT) != core_height:
            sys.exit(f"floorplan: the fixed core {core_width} x {core_height} um is off the site and row grid")
        taps = count_taps(core_width, core_height, args.tap_distance, cut_heights)
    for _ in range(0 if args.core else 10):
        core_area = (cell_area + macro_area + taps * tap_width * tap_height) / (args.utilization / 100)
        core_height = math.sqrt(core_area / args.aspect)
        core_width = core_height * args.aspect
        new_taps = count_taps(core_width, core_height, args.tap_distance, cut_heights)
        if new_taps == taps:
            break
        taps = new_taps
    core_width = snap(core_width, SITE_WIDTH)
    core_height = snap(core_height, 2 * ROW_HEIGHT)
    return {
        "cell_area_um2": round(cell_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "tap_cells": taps,
        "tap_area_um2": round(taps * tap_width * tap_height, 3),
        "core_width_um": core_width,
        "core_height_um": core_height,
    }


# MACROS

def find_macro(instances, master, pattern):
    found = [name for cell, name in instances if cell == master and re.fullmatch(pattern, name)]
    if len(found) != 1:
        sys.exit(f"floorplan: expected one {master} matching {pattern}, found {found}")
    return found[0]


def place_macros(args, instances, sizes, width, height):
    """Everything that the merge reads sits in one row just north of the
    memory band: u_vbuf, the write pair facing its shared channel, and
    u_maskbuf. The read buffers, read toward TX, form a second row north of
    it with u_piobuf, and u_maptable sits in the east part, southeast of the
    deskew, facing translate."""
    halo = args.halo
    big = "fakeram7_64x256"
    big_width, big_height = sizes[big]
    pio_width, pio_height = sizes["fakeram_256x128"]
    mask_width, _ = sizes["fakeram7_128x64"]

    def macro(pattern, master, x, y, orient):
        name = find_macro(instances, master, pattern)
        w, h = sizes[master]
        return {"name": name, "master": master, "orient": orient,
                "x": snap(x, SITE_WIDTH), "y": snap(y, ROW_HEIGHT), "width": w, "height": h}

    placed = []

    # Merge row
    x = args.west_band + halo
    y = args.south_band + halo
    placed.append(macro(r"u_vbuf[./].*", big, x, y, "MY"))
    x += big_width + args.side_channel
    placed.append(macro(r"u_wbuf_data[./].*", big, x, y, "MY"))
    x += big_width + args.channel
    placed.append(macro(r"u_wbuf_merge[./].*", big, x, y, "R0"))
    x += big_width + args.pair_gap
    placed.append(macro(r"u_maskbuf[./].*", "fakeram7_128x64", x, y, "MY"))
    row_end = x + mask_width + halo

    # Read row
    x = args.west_band + halo
    y += big_height + args.row_gap
    read_row_y = y
    placed.append(macro(r"u_piobuf[./].*", "fakeram_256x128", x, y, "MY"))
    x += pio_width + args.side_channel
    placed.append(macro(r"u_rbuf_mem[./].*", big, x, y, "MY"))
    x += big_width + args.channel
    placed.append(macro(r"u_rbuf_cache[./].*", big, x, y, "R0"))

    # Map table
    placed.append(macro(r"u_maptable[./].*", "fakeram7_256x34", width - args.maptable_east,
                        read_row_y + pio_height / 2, "R0"))

    # The widest row with its channels and halos, and the tallest column,
    # against the outline.
    column_top = read_row_y + pio_height + halo
    row = {"macros_um": round(row_end, 3),
           "east_margin_um": round(width - row_end, 3),
           "column_um": round(column_top, 3),
           "north_margin_um": round(height - column_top, 3),
           "fits": width - row_end >= args.min_band and height - column_top >= args.north_band}
    return placed, row


# PINS

def bits(ports, names):
    out = []
    for name in names:
        for port, _, width in ports:
            if port == name:
                out.extend([name] if width == 1 else [f"{name}[{i}]" for i in range(width)])
                break
        else:
            sys.exit(f"floorplan: no port {name}")
    return out


def slices(ports, data, check, data_bits, check_bits):
    """Data and check bits of each SEC-DED slice side by side."""
    width = dict((p, w) for p, _, w in ports)[data]
    out = []
    for s in range(width // data_bits):
        out += [f"{data}[{i}]" for i in range(s * data_bits, (s + 1) * data_bits)]
        out += [f"{check}[{i}]" for i in range(s * check_bits, (s + 1) * check_bits)]
    return out


def spread(names, start, end, layer, fixed, edge):
    """Evenly spaced pins on tracks between start and end along one edge."""
    offset, pitch = TRACK[layer]
    step = (end - start) / len(names)
    pins = []
    for i, name in enumerate(names):
        along = snap(start + (i + 0.5) * step, pitch, offset)
        pins.append({"name": name, "edge": edge, "layer": layer,
                     "x": along if edge in ("north", "south") else fixed,
                     "y": fixed if edge in ("north", "south") else along})
    return pins


def place_pins(args, ports, die_width, die_height):
    horizontal, vertical = args.pin_layers
    pins = []
    margin = args.margin
    keep_width, _ = args.keepout
    centre = die_width / 2

    # North: lanes 0 and 1 west of the keep-out, 2 and 3 east, each lane's
    # receive pins with its clock in their middle, then its transmit pins.
    def lane(n):
        data = bits(ports, [f"rx_data{n}"])
        receive = (data[:16] + [f"rx_clk{n}"] + data[16:]
                   + bits(ports, [f"rx_datak{n}", f"rx_valid{n}", f"rx_rst_n{n}"]))
        return receive + bits(ports, [f"tx_data{n}", f"tx_datak{n}"])

    west_end = centre - keep_width / 2 - args.keepout_gap
    east_start = centre + keep_width / 2 + args.keepout_gap
    clock_room = 2 * args.pin_room
    half = (west_end - clock_room - margin) / 2
    pins += spread(lane(0), margin, margin + half, vertical, die_height, "north")
    pins += spread(lane(1), margin + half, margin + 2 * half, vertical, die_height, "north")
    pins += spread(["tx_clk", "tx_rst_n"], west_end - clock_room, west_end, vertical, die_height, "north")
    half = (die_width - margin - east_start) / 2
    pins += spread(lane(2), east_start, east_start + half, vertical, die_height, "north")
    pins += spread(lane(3), east_start + half, die_width - margin, vertical, die_height, "north")

    # West: the fabric channels from south to north, with core_clk and
    # core_rst_n between the snoop response and the request.
    snoop_response = (bits(ports, ["fab_snpr_valid", "fab_snpr_ready", "fab_snpr_status", "fab_snpr_tag", "fab_snpr_last"])
                      + slices(ports, "fab_snpr_data", "fab_snpr_ecc", 64, 8))
    response = (bits(ports, ["fab_rsp_valid", "fab_rsp_ready", "fab_rsp_status", "fab_rsp_tag", "fab_rsp_last"])
                + slices(ports, "fab_rsp_data", "fab_rsp_ecc", 64, 8))
    request = (bits(ports, ["fab_req_valid", "fab_req_ready", "fab_req_cmd", "fab_req_tag", "fab_req_last",
                            "fab_req_addr", "fab_req_be"])
               + slices(ports, "fab_req_data", "fab_req_ecc", 64, 8))
    snoop = bits(ports, ["fab_snp_valid", "fab_snp_ready", "fab_snp_cmd", "fab_snp_tag", "fab_snp_addr"])
    west = snoop_response + response + ["core_clk", "core_rst_n"] + request + snoop
    low = margin + args.south_band
    high = die_height - margin - args.north_band
    pins += spread(west, low, high, horizontal, 0.0, "west")

    # South: write data under the write pair, then commands, then read data.
    write = bits(ports, ["mem_wr_valid", "mem_wr_ready", "mem_wr_last"]) + slices(ports, "mem_wr_data", "mem_wr_ecc", 64, 8)
    command = bits(ports, ["mem_cmd_valid", "mem_cmd_ready", "mem_cmd_write", "mem_cmd_tag", "mem_cmd_addr"])
    read = bits(ports, ["mem_rd_valid", "mem_rd_ready", "mem_rd_tag", "mem_rd_last"]) + slices(ports, "mem_rd_data", "mem_rd_ecc", 64, 8)
    pins += spread(write + command + read, margin + args.west_band, die_width - margin, vertical, 0.0, "south")

    # East: scan, in the middle of the edge
    scan = bits(ports, ["scan_mode", "scan_en"])
    for chain in range(16):
        scan += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    pins += spread(scan, die_height / 2 - len(scan) * args.pin_room / 2,
                   die_height / 2 + len(scan) * args.pin_room / 2, horizontal, die_width, "east")

    placed = {pin["name"] for pin in pins}
    missing = [name for name, _, _ in ports if not any(p == name or p.startswith(name + "[") for p in placed)]
    if missing:
        sys.exit(f"floorplan: ports without a place: {missing}")
    return pins


# BUMPS

def place_bumps(args, core, width, height, keepout):
    """Bump sites on a square pitch over the core, VDD and VSS alternating.
    Each site feeds the M9 strap of its net that runs under its pad; the
    strap pairs lie at a fraction of the bump pitch, so a pair passes under
    every site. The pad feeds that strap along its whole width, which the feed
    points model one strap width apart."""
    pitch = args.bump_pitch
    reach = args.bump_pad / 2 - args.strap_width / 2
    steps = int(round(2 * reach / args.strap_width))
    bumps = []
    for j in range(round(height / pitch)):
        for i in range(round(width / pitch)):
            x = pitch / 2 + i * pitch
            y = pitch / 2 + j * pitch
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            # The offset places the centre of the ground strap; power follows
            # one width and one spacing east of it.
            ground = args.strap_offset + math.floor((x - args.strap_offset) / args.strap_pitch) * args.strap_pitch
            centre = ground if net == "VSS" else ground + args.strap_width + args.strap_spacing
            sources = [["M9", round(core[0] + centre, 3), round(core[1] + y - reach + k * args.strap_width, 3)]
                       for k in range(steps + 1)]

            # A strap that passes within the wide spacing of the keep-out ends
            # that far below it, so the feed points above that end are dropped.
            west = core[0] + centre - args.strap_width / 2 - WIDE_SPACING
            east = core[0] + centre + args.strap_width / 2 + WIDE_SPACING
            if west < keepout[2] and east > keepout[0]:
                sources = [point for point in sources if point[2] <= keepout[1] - WIDE_SPACING]
            bumps.append({"net": net, "x": round(core[0] + x, 3), "y": round(core[1] + y, 3), "sources": sources})
    return bumps


def tcl_list(values):
    return "{" + " ".join(str(v) for v in values) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="hds_slice")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--scan-map", nargs="+", default=[])
    parser.add_argument("--utilization", type=float, default=48.0)
    parser.add_argument("--aspect", type=float, default=1.1)
    parser.add_argument("--core", type=float, nargs=2, help="fixed core width and height in um")
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--keepout", type=float, nargs=2, default=(12.0, 16.0))
    parser.add_argument("--halo", type=float, default=2.16)
    parser.add_argument("--channel", type=float, default=16.0)
    parser.add_argument("--side-channel", type=float, default=10.0)
    parser.add_argument("--pair-gap", type=float, default=2.0)
    parser.add_argument("--row-gap", type=float, default=3.2)
    parser.add_argument("--maptable-east", type=float, default=47.0)
    parser.add_argument("--tap-cell", default="TAPCELL_ASAP7_75t_L")
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--pin-layers", nargs=2, default=("M4", "M5"))
    parser.add_argument("--pin-room", type=float, default=1.0)
    parser.add_argument("--keepout-gap", type=float, default=1.0)
    parser.add_argument("--south-band", type=float, default=14.0)
    parser.add_argument("--west-band", type=float, default=14.0)
    parser.add_argument("--north-band", type=float, default=20.0)
    parser.add_argument("--min-band", type=float, default=14.0)
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--bump-pad", type=float, default=16.0)
    parser.add_argument("--strap-pitch", type=float, default=25.0)
    parser.add_argument("--strap-offset", type=float, default=22.4)
    parser.add_argument("--strap-width", type=float, default=1.6)
    parser.add_argument("--strap-spacing", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    scan_map = {}
    for pair in args.scan_map:
        plain, scan = pair.split(":")
        for flavour in ("L", "SL"):
            scan_map[f"{plain}_ASAP7_75t_{flavour}"] = f"{scan}_ASAP7_75t_{flavour}"
    instances, ports = read_netlist(args.netlist, args.top)
    unknown = sorted({m for m, _ in instances} - set(sizes))
    if unknown:
        sys.exit(f"floorplan: masters without a LEF size: {unknown}")

    size = outline(args, instances, sizes, scan_map, set(args.macros))
    core_width, core_height = size["core_width_um"], size["core_height_um"]
    die_width = round(core_width + 2 * args.margin, 4)
    die_height = round(core_height + 2 * args.margin, 4)
    macros, row = place_macros(args, instances, sizes, core_width, core_height)
    if not row["fits"]:
        sys.exit(f"floorplan: the macros leave {row['east_margin_um']} um to the east edge and "
                 f"{row['north_margin_um']} um to the north edge, under {args.min_band} and {args.north_band} um")
    for macro in macros:
        macro["x"] = round(macro["x"] + args.margin, 4)
        macro["y"] = round(macro["y"] + args.margin, 4)
    pins = place_pins(args, ports, die_width, die_height)

    keep_width, keep_height = args.keepout
    keepout = [snap(die_width / 2 - keep_width / 2, SITE_WIDTH), round(die_height - keep_height, 4),
               snap(die_width / 2 + keep_width / 2, SITE_WIDTH), die_height]

    core = [args.margin, args.margin]
    bumps = place_bumps(args, core, core_width, core_height, keepout)

    plan = {
        "top": args.top,
        "utilization_pct": args.utilization,
        "aspect": args.aspect,
        "die": [0.0, 0.0, die_width, die_height],
        "core": [args.margin, args.margin, round(args.margin + core_width, 4), round(args.margin + core_height, 4)],
        "estimate": size,
        "widest_row": row,
        "keepout": keepout,
        "halo": args.halo,
        "macros": macros,
        "bumps": bumps,
        "pins": pins,
    }
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")

    lines = [
        f"set plan_die {tcl_list(plan['die'])}",
        f"set plan_core {tcl_list(plan['core'])}",
        f"set plan_keepout {tcl_list(keepout)}",
        f"set plan_halo {args.halo}",
        "set plan_macros {",
        *[f"  {{{m['name']} {m['master']} {m['x']} {m['y']} {m['orient']}}}" for m in macros],
        "}",
        "set plan_pins {",
        *[f"  {{{p['name']} {p['layer']} {p['x']} {p['y']}}}" for p in pins],
        "}",
    ]
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")
    print(f"floorplan: core {core_width} x {core_height} um, cells {size['cell_area_um2']} um2, "
          f"macros {size['macro_area_um2']} um2, taps {size['tap_cells']}, widest row {row['macros_um']} um "
          f"with {row['east_margin_um']} um to the east edge, west column {row['column_um']} um "
          f"with {row['north_margin_um']} um to the north edge")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Job file of the equivalence check between the RTL and the flow's netlist."""

import argparse
import re
from pathlib import Path


def copy_without_port(source, target, top, port):
    """The netlist with an output port turned into a wire of the same name."""
    text = Path(source).read_text()
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", r"\1wire\2 " + port + ";",
                  text, count=1, flags=re.M)
    Path(target).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--remove-port", default="scan_out")
    args = parser.parse_args()

    copy_without_port(args.netlist, args.copy, args.top, args.remove_port)

    def words(values):
        return "[" + ", ".join(f"'{v}'" for v in values) + "]"

    # Several asynchronous clocks: the pulse rule is off, so glitches and
    # crossings are left to the crossing check of sign-off.
    print("input_paths:")
    print("  - ['in/reference.v', 'in/reference.v.boxes']")
    print("  - ['in/netlist.v', 'in/reference.v.boxes']")
    print(f"verilog_design1_top: {args.top}")
    print(f"verilog_design2_top: {args.top}")
    print(f"liberty_files: {words(args.libs)}")
    print("mode: replace")
    print("golden_x: free")
    print("coarse_cells: true")
    print(f"clock: {words(args.clocks)}")
    print("control_rule: off")
    print("constants: {scan_en: 0}")
    print("hints: ['in/stages']")
    print("ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']")
    print(f"threads: {args.threads}")
    print(f"budget_wall_s: {args.wall}")
    print("report_json: report.json")


if __name__ == "__main__":
    main()

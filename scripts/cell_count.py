#!/usr/bin/env python3
"""Standard cells and their area in a DEF, without fill, taps and macros."""

import argparse
import re
import sys


def macro_sizes(lefs):
    sizes = {}
    blocks = set()
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--skip", nargs="+", default=["FILLER", "DECAP", "TAPCELL"],
                        help="prefixes of the masters that are not counted")
    args = parser.parse_args()

    sizes, blocks = macro_sizes(args.lef)
    cells = 0
    area = 0.0
    inside = False
    with open(args.def_file) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            if master not in sizes:
                sys.exit(f"no LEF size for {master}")
            if master.startswith(tuple(args.skip)) or master in blocks:
                continue
            cells += 1
            area += sizes[master]
    if not inside:
        sys.exit(f"no COMPONENTS section in {args.def_file}")
    print(f"cells {cells} area_um2 {area:.1f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold slack of the flow against sign-off, endpoint by endpoint."""

import argparse
import collections
import sys


def load(paths):
    slack = {}
    for path in paths:
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                fields = line.split()
                if len(fields) != 5 or fields[0] not in ("end", "port"):
                    sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
                kind, mode, scene, name, value = fields
                slack[(kind, mode, scene, name)] = float(value)
    if not slack:
        sys.exit(f"no endpoints in {' '.join(paths)}")
    return slack


def group(name):
    if "u_macro/" in name:
        return "SRAM input"
    if name.endswith("/SI"):
        return "scan input"
    return "data input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", nargs="+", required=True, help="dumps of scripts/hold_correlation.tcl, as STAGE=FILE")
    parser.add_argument("--signoff", nargs="+", required=True, help="dumps of scripts/hold_sta.tcl")
    parser.add_argument("--near", type=float, default=30.0, help="flow slack (ps) under which an endpoint counts")
    args = parser.parse_args()

    reference = load(args.signoff)
    print(f"{'stage':6} {'scene':11} {'paths':6} {'endpoint':11} {'count':>6} {'p50':>6} {'p95':>6} {'p99':>6} {'max':>6}")
    for item in args.flow:
        stage, _, path = item.partition("=")
        flow = load([path])
        gaps = collections.defaultdict(list)
        for key, value in flow.items():
            if key not in reference or value >= args.near:
                continue
            kind, mode, scene, name = key
            gaps[(scene, "port" if kind == "port" else "all", group(name))].append(value - reference[key])
        if not gaps:
            sys.exit(f"{path}: no endpoint in common with the sign-off dumps")
        for (scene, kind, name), values in sorted(gaps.items()):
            values.sort()
            pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
            print(f"{stage:6} {scene:11} {kind:6} {name:11} {len(values):6d} {pick(0.5):6.1f} {pick(0.95):6.1f} "
                  f"{pick(0.99):6.1f} {values[-1]:6.1f}")


if __name__ == "__main__":
    main()

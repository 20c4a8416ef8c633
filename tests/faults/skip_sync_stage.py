#!/usr/bin/env python3
"""Deliberate test bug: removes the first stage of one synchronizer bit in
the final DEF, so that its second flop samples the far domain's signal."""

import argparse
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--sync", default=r"u_rx_front.g_lane\[0\].u_elastic_buffer.u_write_sync")
parser.add_argument("--bit", type=int, default=0)
args = parser.parse_args()

first = f"( {args.sync}.sync_meta\\[{args.bit}\\]$_DFF_P_ D )"
second = f"( {args.sync}.sync_out\\[{args.bit}\\]$_DFF_P_ D )"

text = Path(args.def_file).read_text()
start = text.index("\nNETS ")
head, nets = text[:start], text[start:]
for term in (first, second):
    if nets.count(term) != 1:
        raise SystemExit(f"{term} is on {nets.count(term)} nets, not one")

# BYPASSED STAGE
# The second flop's D leaves the first flop's output and joins the net
# that feeds the first flop, which keeps its place but drives nothing.
nets = nets.replace(" " + second, "", 1)
nets = nets.replace(first, f"{first} {second}", 1)
Path(args.def_file).write_text(head + nets)
print(f"skip_sync_stage: {args.sync} bit {args.bit} now has one stage")

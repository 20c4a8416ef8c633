#!/usr/bin/env python3
"""Deliberate test bug: restitches the placed DEF so that one scan chain
runs on into a chain of another clock domain."""

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--from-chain", type=int, default=0)
parser.add_argument("--to-chain", type=int, default=5)
args = parser.parse_args()

# CHAIN MIDPOINTS
chains = {entry["chain"]: entry for entry in json.loads(Path(args.chains).read_text())}
first = chains[args.from_chain]
second = chains[args.to_chain]
if first["domain"] == second["domain"]:
    raise SystemExit(f"chains {args.from_chain} and {args.to_chain} share {first['domain']}")
first_flop = first["flops"][len(first["flops"]) // 2]
second_flop = second["flops"][len(second["flops"]) // 2]

# SWAPPED SCAN INPUTS
# Each flop's SI moves to the net that fed the other, so both chains change
# domain at their midpoints.
text = Path(args.def_file).read_text()
nets_start = text.index("\nNETS ")
head, nets = text[:nets_start], text[nets_start:]
first_term = f"( {first_flop} SI )"
second_term = f"( {second_flop} SI )"
for term in (first_term, second_term):
    if nets.count(term) != 1:
        raise SystemExit(f"{term} is on {nets.count(term)} nets, not one")
nets = nets.replace(first_term, "\0").replace(second_term, first_term).replace("\0", second_term)
Path(args.def_file).write_text(head + nets)
print(f"cross_chain: {first_flop} ({first['domain']}) and {second_flop} ({second['domain']}) swapped scan inputs")

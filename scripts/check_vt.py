#!/usr/bin/python3
"""Share of standard cells in the SLVT flavour."""

import argparse
import re
import sys

from netlist import read_instances

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max-share", type=float, default=0.25)
arguments = parser.parse_args()

flavour = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
counts = {}
for cell, _, _ in read_instances(arguments.netlist):
    match = flavour.search(cell)
    if match:
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
total = sum(counts.values())
if not total:
    sys.exit("FAIL no standard cells found")
for name in sorted(counts):
    print(f"cells_{name} {counts[name]}")
share = counts.get("SL", 0) / total
print(f"slvt_share {share:.4f}")
if share > arguments.max_share:
    print(f"FAIL SLVT share {share:.1%} is over {arguments.max_share:.0%}")
    sys.exit(1)
print(f"PASS SLVT share {share:.1%} is at most {arguments.max_share:.0%}")

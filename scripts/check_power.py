#!/usr/bin/python3
"""Idle and quarter-load standard-cell power against full load, from the logs
of scripts/power_report.tcl on the three runs' activity."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("full")
parser.add_argument("quarter")
parser.add_argument("idle")
parser.add_argument("--idle-share", type=float, default=0.15)
parser.add_argument("--quarter-share", type=float, default=0.40)
parser.add_argument("--min-annotated", type=float, default=0.95)
arguments = parser.parse_args()


def read(path):
    with open(path) as stream:
        text = stream.read()
    power = re.search(r"^standard_cell_power_mw ([\d.eE+-]+)", text, re.M)
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not power or not annotated or not unannotated:
        sys.exit(f"FAIL {path} has no power or no annotation count")
    share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    return float(power.group(1)), share


failed = False
figures = {}
for name in ("full", "quarter", "idle"):
    power, share = read(getattr(arguments, name))
    figures[name] = power
    print(f"{name}_power_mw {power:.4f}")
    print(f"{name}_annotated {share:.4f}")
    if share < arguments.min_annotated:
        print(f"FAIL {name}: only {share:.1%} of the pins have activity")
        failed = True
if figures["full"] <= 0:
    sys.exit("FAIL full-load power is not positive")
for name, limit in (("idle", arguments.idle_share), ("quarter", arguments.quarter_share)):
    ratio = figures[name] / figures["full"]
    print(f"{name}_share {ratio:.4f}")
    if ratio > limit:
        print(f"FAIL {name} power is {ratio:.1%} of full load, over {limit:.0%}")
        failed = True
if failed:
    sys.exit(1)
print(f"PASS idle {figures['idle'] / figures['full']:.1%} and quarter {figures['quarter'] / figures['full']:.1%} of full load")

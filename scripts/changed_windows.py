#!/usr/bin/env python3
"""DRC windows that a change of routing touches.

Compares the regular nets of two DEFs of one die, wire piece by wire piece,
and names every window of the sign-off DRC grid (as in drc_windows.py) that a
piece found in only one of them overlaps, and every window that holds a used
spare cell. The pieces are compared as written, so a wire that the router
drew again in the same place counts as unchanged.
"""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--spares", default="", help="the spare check's log, whose spare_used_cell lines name the used spares")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d*]+)?\s*\)")


def read_def(path):
    """Die box, units, placed components and the routing pieces of each regular net."""
    nets = {}
    components = {}
    units = None
    die = None
    section = None
    name = None
    text = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
            elif section == "components" and stripped.startswith("- "):
                match = re.search(r"^- (\S+) .*\( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    components[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    text = []
                text.append(stripped)
                if stripped.endswith(";") and name is not None:
                    nets[name] = pieces(" ".join(text))
                    name = None
    if units is None or die is None:
        sys.exit(f"FAIL {path}: no units or die area")
    return units, die, components, nets


def pieces(text):
    """Each routed piece of a net with its box, from ROUTED, FIXED or COVER on."""
    start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    if not start:
        return {}
    body = text[start.start():].rstrip(";")
    body = re.split(r"\+ (?:SOURCE|USE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", body)[0]
    result = {}
    for piece in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", body):
        piece = " ".join(piece.split())
        if not piece:
            continue
        x = y = None
        xs = []
        ys = []
        for match in POINT.finditer(piece):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            xs.append(x)
            ys.append(y)
        rect = re.search(r"RECT \(\s*(-?\d+) (-?\d+) (-?\d+) (-?\d+)\s*\)", piece)
        if rect and xs:
            values = [int(value) for value in rect.groups()]
            xs += [xs[-1] + values[0], xs[-1] + values[2]]
            ys += [ys[-1] + values[1], ys[-1] + values[3]]
        if xs:
            result[piece] = (min(xs), min(ys), max(xs), max(ys))
    return result


units, die, components_before, before = read_def(arguments.before)
units_after, die_after, components_after, after = read_def(arguments.after)
if (units, die) != (units_after, die_after):
    sys.exit("FAIL the two DEFs differ in units or die")
if components_before != components_after:
    moved = [name for name in components_after if components_before.get(name) != components_after[name]]
    sys.exit(f"FAIL cells added or moved: {' '.join(sorted(moved)[:10])}")

width = (die[2] - die[0]) / units
height = (die[3] - die[1]) / units
columns = math.ceil(width / WINDOW_UM)
rows = math.ceil(height / WINDOW_UM)
pitch_x = width / columns
pitch_y = height / rows


def windows_of(box):
    left, bottom, right, top = [(value - origin) / units for value, origin in zip(box, (die[0], die[1], die[0], die[1]))]
    return {(column, row)
            for column in range(max(0, int(left // pitch_x)), min(columns - 1, int(right // pitch_x)) + 1)
            for row in range(max(0, int(bottom // pitch_y)), min(rows - 1, int(top // pitch_y)) + 1)}


changed = {}
nets = []
for name in sorted(set(before) | set(after)):
    old = before.get(name, {})
    new = after.get(name, {})
    differ = set(old) ^ set(new)
    if not differ:
        continue
    nets.append(name)
    for piece in differ:
        box = old.get(piece) or new.get(piece)
        for window in windows_of(box):
            changed.setdefault(window, set()).add(name)

spares = []
if arguments.spares:
    with open(arguments.spares) as stream:
        spares = [line.split()[1] for line in stream if line.startswith("spare_used_cell ")]
for spare in spares:
    if spare not in components_after:
        sys.exit(f"FAIL used spare {spare} is not in {arguments.after}")
    x, y = components_after[spare]
    for window in windows_of((x, y, x, y)):
        changed.setdefault(window, set()).add(spare)

with open(arguments.out, "w") as stream:
    for (column, row), names in sorted(changed.items(), key=lambda item: (item[0][1], item[0][0])):
        stream.write(f"{column} {row} {' '.join(sorted(names))}\n")
print(f"nets with changed wiring {len(nets)}: {' '.join(nets)}")
print(f"used spares {len(spares)}")
print(f"windows {columns * rows} ({columns} by {rows}, {pitch_x:.2f} by {pitch_y:.2f} um)")
print(f"changed windows {len(changed)}")

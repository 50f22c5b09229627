#!/usr/bin/python3
"""Turn the simulator's net activity of a flat netlist into pin activity.

The simulator writes one SAIF entry a net of the design's top; the timer takes
activity only by pin. Each net's entry is given to every cell pin on the net,
and the top's ports keep their own.
"""

import argparse
import re
import sys

from netlist import read_instances

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("saif")
parser.add_argument("output")
parser.add_argument("--scope", default="iodc_tb/dut")
arguments = parser.parse_args()

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")


def parse(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(re.sub(r"\\(.)", r"\1", token))
    return stack[0][0]


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


with open(arguments.saif) as stream:
    tree = parse(stream.read())
header = {item[0]: item[1:] for item in tree if isinstance(item, list) and item and item[0] in ("TIMESCALE", "DURATION")}
if "DURATION" not in header or header["DURATION"] == ["0"]:
    sys.exit("FAIL the activity file has no duration")

node = tree
for name in arguments.scope.split("/"):
    found = [item for item in node if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
    if not found:
        sys.exit(f"FAIL no instance {name} of {arguments.scope} in the activity file")
    node = found[0]
activity = {}
for item in node:
    if isinstance(item, list) and item and item[0] == "NET":
        for entry in item[1:]:
            activity[entry[0]] = " ".join(f"({' '.join(value)})" for value in entry[1:])
if not activity:
    sys.exit(f"FAIL no net activity under {arguments.scope}")

instances = read_instances(arguments.netlist)
pins = 0
missing = set()
with open(arguments.output, "w") as stream:
    stream.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
    stream.write(f"(TIMESCALE {' '.join(header['TIMESCALE'])})\n(DURATION {header['DURATION'][0]})\n")
    stream.write("(INSTANCE pins\n(NET\n")
    for net, values in activity.items():
        stream.write(f"({escape(net)} {values})\n")
    stream.write(")\n")
    for cell, name, connections in instances:
        entries = []
        for pin, net in connections.items():
            net = net.lstrip("\\").strip()
            if net in activity:
                entries.append(f"({pin} {activity[net]})")
            elif not net.startswith(("1'b", "0'b")) and net:
                missing.add(net)
        if entries:
            pins += len(entries)
            stream.write(f"(INSTANCE {escape(name.lstrip(chr(92)).strip())}\n(PORT\n" + "\n".join(entries) + "\n)\n)\n")
    stream.write(")\n)\n")
print(f"nets {len(activity)}, pins {pins}, nets without activity {len(missing)}")

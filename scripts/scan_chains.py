#!/usr/bin/python3
"""Walk the scan chains of a netlist from scan_in[i] to scan_out[i].

Writes the shift delay and polarity of each chain as plusargs for the shift
testbench, and fails where a chain is broken or a scan flop is on no chain.
"""

import argparse
import re
import sys

from netlist import read_instances

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("plusargs")
parser.add_argument("--chains", type=int, default=9)
arguments = parser.parse_args()

instances = read_instances(arguments.netlist)
loads = {}
for cell, name, pins in instances:
    for pin, net in pins.items():
        if pin in ("A", "SI"):
            loads.setdefault(net, []).append((cell, name, pins, pin))
    if "SI" in pins and not cell.startswith("SDF"):
        sys.exit(f"FAIL {name} has a scan input but is no scan flop")
scan_flops = {name for cell, name, pins in instances if cell.startswith("SDF")}

with open(arguments.netlist) as stream:
    text = stream.read()
output_nets = {}
for match in re.finditer(r"assign\s+(scan_out\[\d+\])\s*=\s*([^;]+);", text):
    output_nets[match.group(2).strip()] = match.group(1)


def port_of(net):
    if net.startswith("scan_out["):
        return net
    return output_nets.get(net)


def next_hops(net, inverted=0, depth=0, visited=None):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    visited = visited if visited is not None else set()
    if net in visited or depth > 16:
        return []
    visited.add(net)
    hops = []
    port = port_of(net)
    if port:
        hops.append(("port", port, inverted))
    for cell, name, pins, pin in loads.get(net, []):
        if pin == "SI":
            hops.append(("flop", (cell, name, pins), inverted))
        elif cell.startswith(("BUF", "INV", "CKINV", "HB")) and "Y" in pins:
            hops += next_hops(pins["Y"], inverted ^ cell.startswith(("INV", "CKINV")), depth + 1, visited)
    return hops


failed = False
seen = set()
lines = []
for chain in range(arguments.chains):
    net = f"scan_in[{chain}]"
    rising = 0
    falling = 0
    inversions = 0
    end = None
    for _ in range(200000):
        hops = [hop for hop in next_hops(net)
                if (hop[0] == "flop" and hop[1][1] not in seen) or hop[1] == f"scan_out[{chain}]"]
        if len(hops) != 1:
            break
        kind, target, inverted = hops[0]
        inversions += inverted
        if kind == "port":
            end = target
            break
        cell, name, pins = target
        seen.add(name)
        if cell.startswith("SDFL"):
            if rising:
                print(f"FAIL chain {chain}: falling-edge flop {name} after a rising-edge one")
                failed = True
            falling += 1
        else:
            rising += 1
        inversions += 1
        net = pins["QN"]
    if end is None:
        print(f"FAIL chain {chain}: broken after {rising + falling} flops at net {net}")
        failed = True
        continue
    # A bit that is set up for rising edge e shows on scan_out after edge
    # e + delay. Falling-edge flops at the head take it half a cycle early.
    delay = rising + falling - 1
    if rising and falling:
        delay -= 1
    lines.append(f"+chain_delay_{chain}={delay} +chain_invert_{chain}={inversions % 2}")
    print(f"chain {chain}: {rising} rising and {falling} falling flops, delay {delay}, "
          f"{'inverted' if inversions % 2 else 'true'}")

missing = scan_flops - seen
if missing:
    print(f"FAIL {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    failed = True
if not scan_flops:
    print("FAIL no scan flops in the netlist")
    failed = True
if failed:
    sys.exit(1)
with open(arguments.plusargs, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"PASS {len(seen)} scan flops on {arguments.chains} chains")

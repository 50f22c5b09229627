"""Reading of a flat gate-level Verilog netlist, as the layout writes it."""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_instances(path):
    """Return a list of (cell, name, {pin: net}) for each cell instance."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances.append((cell, name.strip(), pins))
    if not instances:
        raise SystemExit(f"FAIL no cell instances read from {path}")
    return instances

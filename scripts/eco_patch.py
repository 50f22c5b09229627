#!/usr/bin/python3
"""Functional patch of a routed netlist from the resynthesized RTL.

Both netlists are simulated on the same random values of their common
registers, macros and ports. A net of the new netlist that behaves exactly as
a net of the routed one is taken from the routed one; the rest of the logic
that the changed registers, clock-gate enables, macro inputs and outputs need
is copied from the new netlist. Routed cells that then drive nothing are
removed. The result is a Tcl script of database edits for the layout session.
"""

import argparse
import gzip
import math
import random
import re
import sys

from netlist import read_instances

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="netlist of the routed database")
parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--tcl", required=True, help="database edits to write")
parser.add_argument("--report", required=True)
parser.add_argument("--prefix", default="eco1")
parser.add_argument("--patterns", type=int, default=4096)
parser.add_argument("--uniform", action="store_true", help="uniform patterns only, without the ones that favour zeros or ones")
parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_{vt}")
parser.add_argument("--clock-gate-size", default="ICGx2")
arguments = parser.parse_args()

WIDTH = arguments.patterns
MASK = (1 << WIDTH) - 1
random.seed(1)

# cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 1
            position = match.end()
            while depth:
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[match.end():position]
            pins = {}
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                start = pin.end()
                depth = 1
                end = start
                while depth:
                    if body[end] == "{":
                        depth += 1
                    elif body[end] == "}":
                        depth -= 1
                    end += 1
                pin_body = body[start:end]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = (sequential, pins)
    return cells


TOKEN = re.compile(r"\s*(\w+|[!()*&+|^']|\S)")


def compile_function(text):
    tokens = [token for token in TOKEN.findall(text) if token]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(text)
        elif token == "!":
            value = ("not", primary())
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("pin", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def term():
        value = primary()
        while peek() is not None and (peek() in ("*", "&", "(", "!") or re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = ("xor", value, term())
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, xor_term())
        return value

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


library = read_liberty(arguments.liberty)
functions = {}


def cell_outputs(master):
    """{output pin: compiled function or None}, and whether the cell is a box."""
    if master not in library:
        return None, True
    sequential, pins = library[master]
    outputs = {}
    for pin, (direction, function) in pins.items():
        if direction == "output":
            outputs[pin] = compile_function(function) if function and not sequential else None
    box = sequential or any(function is None for function in outputs.values())
    return outputs, box


def cell_inputs(master):
    if master not in library:
        return None
    return [pin for pin, (direction, _) in library[master][1].items() if direction == "input"]


# netlists
def expand(net):
    net = net.strip()
    if net.startswith("{"):
        return [part.strip() for part in net[1:-1].split(",") if part.strip()]
    return [net]


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_ports(path):
    with open(path) as stream:
        text = stream.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = re.findall(r"^\s*assign\s+([^=]+?)\s*=\s*([^;]+?)\s*;", text, re.M)
    return ports, [(clean(left), clean(right)) for left, right in assigns]


class Netlist:
    def __init__(self, path, skip=("TAPCELL", "FILLER", "DECAP")):
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.ports, assigns = read_ports(path)
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        for master, name, pins in read_instances(path):
            if master.startswith(skip):
                continue
            name = clean(name)
            connections = {}
            for pin, net in pins.items():
                nets = expand(net)
                if len(nets) == 1:
                    connections[pin] = self.canonical(nets[0])
                else:
                    for bit, part in enumerate(reversed(nets)):
                        connections[f"{pin}[{bit}]"] = self.canonical(part)
            outputs, box = cell_outputs(master)
            if outputs is None:
                outputs = {}
                for pin in connections:
                    if re.match(r"(rd_out|Q|QN|GCLK|Y|H|L)\b", pin):
                        outputs[pin] = None
            self.cells[name] = (master, connections, outputs, box)
            for pin, net in connections.items():
                if not net:
                    continue
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def canonical(self, net):
        net = clean(net)
        seen = 0
        while net in self.alias and seen < 8:
            net = self.alias[net]
            seen += 1
        return net


print("reading netlists", flush=True)
old = Netlist(arguments.old)
new = Netlist(arguments.new)

# common leaves: ports and the outputs of registers, clock gates and macros
leaf_values = {}


# A quarter of the patterns is uniform. The others favour zeros or ones at every
# leaf, so that wide compares and other rare events come true often enough to
# tell nets apart that differ only there.
DENSITIES = (None,) if arguments.uniform else (None, 1 / 32, 31 / 32, 1 / 4)
SEGMENT = WIDTH // len(DENSITIES)


def leaf(key):
    if key not in leaf_values:
        value = 0
        for index, density in enumerate(DENSITIES):
            if density is None:
                bits = random.getrandbits(SEGMENT)
            else:
                bits = 0
                for bit in range(SEGMENT):
                    if random.random() < density:
                        bits |= 1 << bit
            value |= bits << (index * SEGMENT)
        leaf_values[key] = value
    return leaf_values[key]


def simulate(netlist, forced=None, forced_nets=None):
    forced = forced or {}
    values = dict(forced_nets or {})
    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = leaf(("port", port))
    for name, (master, connections, outputs, box) in netlist.cells.items():
        if box:
            for pin in outputs:
                net = connections.get(pin)
                if net:
                    key = ("cell", name, pin)
                    values[net] = forced[key] if key in forced else leaf(key)
    order = []
    state = {}
    for start in netlist.drivers:
        if start in values:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in values or state.get(net) == 2:
                continue
            if expanded:
                name, pin = netlist.drivers[net]
                master, connections, outputs, box = netlist.cells[name]
                pins = {input_pin: values.get(connections.get(input_pin), 0) for input_pin in cell_inputs(master)}
                values[net] = evaluate(outputs[pin], pins)
                state[net] = 2
                continue
            if state.get(net) == 1:
                raise SystemExit(f"FAIL combinational loop through {net}")
            state[net] = 1
            stack.append((net, True))
            name, pin = netlist.drivers[net]
            master, connections, outputs, box = netlist.cells[name]
            for input_pin in cell_inputs(master):
                source = connections.get(input_pin)
                if source and source not in values and source in netlist.drivers:
                    stack.append((source, False))
    return values


print("simulating", flush=True)
# Registers of either netlist alone whose data input is a constant hold that
# constant once loaded (synthesis keeps some that the other netlist lost), so
# they are simulated as constants and never count as changes.
def constant_fixpoint(netlist, others):
    constants = {}
    for name, (master, connections, outputs, box) in netlist.cells.items():
        if name not in others.cells and master.startswith(("DFF", "SDF")) and "QN" in connections:
            constants[("cell", name, "QN")] = MASK
    while True:
        values = simulate(netlist, constants)
        dropped = [key for key in constants if values.get(netlist.cells[key[1]][1].get("D")) != 0]
        for key in dropped:
            del constants[key]
        if not dropped:
            return constants


old_constant_registers = constant_fixpoint(old, new)
old_values = simulate(old, old_constant_registers)
print(f"registers of the routed netlist alone that hold a constant: {len(old_constant_registers)}", flush=True)

# Registers of the new netlist alone whose data input is a constant hold that
# constant once loaded (synthesis keeps some that the routed netlist lost), so
# they are simulated as constants and never count as changes.
constant_registers = {}
for name, (master, connections, outputs, box) in new.cells.items():
    if name not in old.cells and master.startswith("DFF"):
        constant_registers[("cell", name, "QN")] = MASK
while True:
    new_values = simulate(new, constant_registers)
    dropped = [key for key in constant_registers if new_values.get(new.cells[key[1]][1].get("D")) != 0]
    for key in dropped:
        del constant_registers[key]
    if not dropped:
        break
new_values = simulate(new, constant_registers)
print(f"registers of the new netlist that hold a constant: {len(constant_registers)}", flush=True)

# a second draw, on which every gated form of a rectified net must hold as well
first_draw = dict(leaf_values)
random.seed(3)
leaf_values.clear()
old_values_second = simulate(old, old_constant_registers)
new_values_second = simulate(new, constant_registers)
leaf_values.clear()
leaf_values.update(first_draw)

# positions in the routed layout, for the choice between equal nets and for placement
positions = {}
with open(arguments.def_file) as stream:
    in_components = False
    for line in stream:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))

# A constant under random values may be a rare event (a wide compare), so no net
# that looks constant is taken from the routed design, and tie cells are copied.
old_by_value = {}
for net, value in old_values.items():
    if net in old.drivers or net in old.ports:
        if value in (0, MASK):
            continue
        old_by_value.setdefault(value, []).append(net)


def net_position(netlist, net):
    points = []
    if net in netlist.drivers:
        name = netlist.drivers[net][0]
        if name in positions:
            points.append(positions[name])
    if not points:
        for name, _ in netlist.loads.get(net, [])[:8]:
            if name in positions:
                points.append(positions[name])
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(first, second):
    if first is None or second is None:
        return 0
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# points: register data, clock-gate enables, macro inputs and outputs
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}


def points(netlist):
    found = {}
    for name, (master, connections, outputs, box) in netlist.cells.items():
        if not box:
            continue
        for pin, net in connections.items():
            if pin in outputs or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            found[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            found[("port", port)] = port
    return found


old_points = points(old)
new_points = points(new)
missing = [point for point in old_points if point not in new_points and point[0] != "port"]
changed = []
for point, net in sorted(new_points.items()):
    if point[0] != "port" and point[0] not in old.cells:
        continue
    if point not in old_points:
        sys.exit(f"FAIL {point} is in the new netlist and not in the routed one")
    if new_values.get(net, 0) != old_values.get(old_points[point], 0):
        changed.append(point)
added_cells = [name for name, cell in new.cells.items() if cell[3] and name not in old.cells
               and ("cell", name, "QN") not in constant_registers]
removed_boxes = [name for name, cell in old.cells.items() if cell[3] and name not in new.cells
                 and not cell[0].startswith(("TIE", "BUF", "INV", "HB", "DLL", "CKINV"))
                 and ("cell", name, "QN") not in old_constant_registers]
print(f"points: {len(new_points)}, changed {len(changed)}, new registers and gates {len(added_cells)}", flush=True)
if removed_boxes:
    sys.exit(f"FAIL registers of the routed netlist missing from the new one: {removed_boxes[:10]}")

# the edits
edits = []
new_cells = {}
new_nets = {}
reused = {}
counter = [0]


def fresh(kind):
    counter[0] += 1
    return f"{arguments.prefix}_{kind}{counter[0]}"


def resolve(net, anchor):
    """A net of the routed design with the new net's behaviour, made if needed."""
    value = new_values.get(net)
    if net in reused:
        return reused[net]
    candidates = []
    if value is not None and value in old_by_value and net not in new_nets:
        second = new_values_second.get(net)
        candidates = [candidate for candidate in old_by_value[value]
                      if candidate.startswith(arguments.prefix + "_") or old_values_second.get(candidate) == second]
    if candidates:
        choice = min(candidates[:64], key=lambda candidate: distance(net_position(old, candidate), anchor))
        reused[net] = choice
        return choice
    if net in new_nets:
        return new_nets[net]
    if net not in new.drivers:
        sys.exit(f"FAIL new net {net} has no driver and no equal in the routed design")
    name, pin = new.drivers[net]
    master, connections, outputs, box = new.cells[name]
    if box:
        if name not in added_set:
            sys.exit(f"FAIL {name} of the routed design drives no net equal to {net}")
        add_box(name)
        return new_nets[net]
    made = fresh("n")
    new_nets[net] = made
    cell = fresh("g")
    inputs = {}
    for input_pin in cell_inputs(master):
        inputs[input_pin] = resolve(connections[input_pin], anchor)
    new_cells[cell] = (master, inputs, {pin: made}, anchor)
    return made


# new registers and clock gates keep their names; their data cones come from the new netlist
def vt_of(master):
    return master.rsplit("_", 1)[-1]


old_scan_enable = None
for name, (master, connections, outputs, box) in old.cells.items():
    if master.startswith("SDF") and connections.get("SE"):
        old_scan_enable = old_scan_enable or {}
        old_scan_enable.setdefault(connections["SE"], []).append(name)


def unit_of(name):
    match = re.match(r"(g_\w+\[\d+\]\.u_\w+|[^.]+)", name)
    return match.group(1) + "."


def nearest_clock_net(anchor, module):
    """The clock net of the nearest clock gate of the same unit that drives its registers
    directly, as the new gates will, so that the tree has balanced it for that."""
    best = None
    for name, (master, connections, outputs, box) in old.cells.items():
        if not (master.startswith("ICG") and name.startswith(module) and name in positions):
            continue
        loads = old.loads.get(connections.get("GCLK"), [])
        if not loads or len(loads) > 16 or any(not old.cells[load][0].startswith("SDF") for load, pin in loads):
            continue
        gap = distance(positions[name], anchor)
        if best is None or gap < best[0]:
            best = (gap, connections["CLK"], connections["SE"])
    if best is None:
        sys.exit(f"FAIL no clock gate of {module} in the routed design")
    return best[1], best[2]


def add_box(name):
    """A register or clock gate of the new netlist only, made with its data cone."""
    if name in new_cells:
        return
    master, connections, outputs, box = new.cells[name]
    module = unit_of(name)
    anchors = [positions[cell] for cell in old.cells if cell.startswith(module) and cell in positions
               and old.cells[cell][0].startswith("ICG")]
    anchor = (sum(a[0] for a in anchors) / len(anchors), sum(a[1] for a in anchors) / len(anchors)) if anchors else None
    output_nets = {}
    for pin in outputs:
        net = connections.get(pin)
        if net:
            if net not in new_nets:
                new_nets[net] = fresh("n")
            output_nets[pin] = new_nets[net]
    cell_master = master
    if master.startswith("DFF"):
        cell_master = arguments.scan_flop.format(vt=vt_of(master))
    elif master.startswith("ICGx1_") and len(new.loads.get(connections.get("GCLK"), [])) > 2:
        # a new gate drives its registers with no tree behind it, so one with several gets more drive
        cell_master = master.replace("ICGx1_", arguments.clock_gate_size + "_")
    inputs = {}
    new_cells[name] = (cell_master, inputs, output_nets, anchor)
    clock_net, scan_net = nearest_clock_net(anchor, module)
    for pin, net in connections.items():
        if pin in outputs:
            continue
        if pin in CLOCK_PINS:
            driver = new.drivers.get(net)
            if driver and driver[0] in added_set:
                add_box(driver[0])
                inputs[pin] = new_nets[net]
            else:
                inputs[pin] = clock_net
        elif pin == "SE":
            inputs[pin] = scan_net
        else:
            inputs[pin] = resolve(net, anchor)
    if cell_master != master:
        inputs["SE"] = scan_net


added_set = set(added_cells)

# Rectification. A net of the new netlist that depends on the new registers, and
# that equals a routed net while those registers hold their reset values, is that
# routed net with the change applied. The routed net is then driven by a copy of
# the new net's logic, and its old driver feeds that copy where it needs the old
# value, so the routed logic behind the net stays as it is, sizes and buffers too.
def fanout_cone(netlist, roots):
    cone = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        for name, pin in netlist.loads.get(net, []):
            master, connections, outputs, box = netlist.cells[name]
            if box:
                continue
            for output in outputs:
                if connections.get(output):
                    stack.append(connections[output])
    return cone


def connect_cell(netlist, name, master, connections, outputs_pins):
    outputs, box = cell_outputs(master)
    if outputs is None:
        outputs = {pin: None for pin in outputs_pins}
    netlist.cells[name] = (master, dict(connections), outputs, box)
    for pin, net in connections.items():
        if pin in outputs:
            netlist.drivers[net] = (name, pin)
        else:
            netlist.loads.setdefault(net, []).append((name, pin))


forced = dict(constant_registers)
for name in added_cells:
    for pin in new.cells[name][2]:
        forced[("cell", name, pin)] = MASK if pin == "QN" else 0
reset_values = simulate(new, forced)
depends = {net for net in new.drivers if new_values.get(net) != reset_values.get(net)}
print(f"nets that depend on the new registers: {len(depends)}", flush=True)

moves = []


def copy_cost(net, seen):
    """Cells of the new netlist that a copy of the net's logic needs."""
    if net in seen:
        return 0
    seen.add(net)
    if net not in depends and new_values.get(net) in old_by_value:
        return 0
    if net not in new.drivers:
        return 10 ** 6
    name, pin = new.drivers[net]
    master, connections, outputs, box = new.cells[name]
    if box:
        return 0 if name in added_set else 10 ** 6
    return 1 + sum(copy_cost(connections[input_pin], seen) for input_pin in cell_inputs(master))


rectified = []
tried = set()
accepted = {}
remaining = list(changed)
for round_number in range(12):
    if not remaining:
        break
    changed_nets = {old_points[point] for point in remaining if point in old_points}
    candidates = []
    for net in sorted(depends):
        value = reset_values.get(net)
        if net in tried or value in (0, MASK) or value not in old_by_value or new.cells[new.drivers[net][0]][3]:
            continue
        members = old_by_value[value]
        if any(member in old.ports or member not in old.drivers for member in members):
            continue
        roots = [member for member in members if not any(
            old.cells[old.drivers[member][0]][1].get(pin) in members
            for pin in cell_inputs(old.cells[old.drivers[member][0]][0]) or [])]
        if len(roots) > 8 or any(root in accepted for root in roots):
            continue
        cover = len(changed_nets & fanout_cone(old, roots))
        if cover:
            candidates.append((-cover, copy_cost(net, set()), net, roots))
    if not candidates:
        break
    candidates.sort(key=lambda item: item[:3])
    chosen = None
    for negative_cover, cost, net, roots in candidates[:4]:
        tried.add(net)
        forced_nets = {root: new_values[target] for root, target in accepted.items()}
        forced_nets.update({root: new_values[net] for root in roots})
        trial = simulate(old, old_constant_registers, forced_nets=forced_nets)
        differ = [point for point in remaining if point in old_points
                  and new_values.get(new_points[point], 0) != trial.get(old_points[point], 0)]
        worse = [point for point, old_net in old_points.items() if point not in remaining and point in new_points
                 and new_values.get(new_points[point], 0) != trial.get(old_net, 0)]
        print(f"trial {net}: covers {-negative_cover}, copies {cost} cells, leaves {len(differ)} "
              f"of {len(remaining)} points differing, breaks {len(worse)}", flush=True)
        if len(differ) < len(remaining) and not worse:
            chosen = (net, roots, differ)
            break
    if chosen is None:
        break
    net, roots, remaining = chosen
    for root in roots:
        accepted[root] = net
    rectified.append(net)

# the accepted rectifications, built at once: no copied logic may use a routed net
# behind any rectified net
if accepted:
    cone = fanout_cone(old, list(accepted))
    for other_value in list(old_by_value):
        kept = [net for net in old_by_value[other_value] if net not in cone]
        if kept:
            old_by_value[other_value] = kept
        else:
            del old_by_value[other_value]
    for root, target in accepted.items():
        driver, pin = old.drivers[root]
        moved = fresh("n")
        old.cells[driver][1][pin] = moved
        old.drivers[moved] = (driver, pin)
        del old.drivers[root]
        moves.append((driver, pin, root, moved))
        old_by_value.setdefault(old_values[root], []).append(moved)
    # Where the new net is the routed one gated by a net of the change (an AND or
    # an OR with it), one gate does, and the routed logic ahead of it stays.
    gates = (("AND2x2_ASAP7_75t_R", lambda first, second: first & second),
             ("OR2x2_ASAP7_75t_R", lambda first, second: first | second))
    for driver, pin, root, moved in moves:
        target = accepted[root]
        anchor = positions.get(driver)
        factors = []
        for gate, combine in gates:
            for net in sorted(depends):
                if net == target:
                    continue
                if combine(old_values[root], new_values[net]) != new_values[target]:
                    continue
                if combine(old_values_second[root], new_values_second[net]) != new_values_second[target]:
                    continue
                factors.append((copy_cost(net, set()), net, gate))
        cell = fresh("g")
        if factors:
            cost, factor, gate = min(factors)
            print(f"rectify {root} as {gate} of its routed value and {factor} ({cost} cells)", flush=True)
            new_cells[cell] = (gate, {"A": moved, "B": resolve(factor, anchor)}, {"Y": root}, anchor)
        else:
            name, output_pin = new.drivers[target]
            master, connections, outputs, box = new.cells[name]
            inputs = {input_pin: resolve(connections[input_pin], anchor) for input_pin in cell_inputs(master)}
            new_cells[cell] = (master, inputs, {output_pin: root}, anchor)
        new_nets.setdefault(target, root)
    for name, (master, inputs, outputs, anchor) in new_cells.items():
        if name not in old.cells:
            connect_cell(old, name, master, {**inputs, **outputs}, outputs)
    old_values = simulate(old, old_constant_registers)
    changed = [point for point, net in sorted(new_points.items())
               if (point[0] == "port" or point[0] in old.cells) and point in old_points
               and new_values.get(net, 0) != old_values.get(old_points[point], 0)]
    print(f"rectified {len(accepted)} routed nets: {len(changed)} points differ", flush=True)

# Registers of the routed netlist alone that hold a constant go: their loads are
# tied to the constant and the scan chain steps over them, as in the new netlist.
tied = []
for key in sorted(old_constant_registers):
    name = key[1]
    master, connections, outputs, box = old.cells[name]
    output = connections["QN"]
    tie = fresh("g")
    tie_net = fresh("n")
    new_nets[("tie", name)] = tie_net
    new_cells[tie] = ("TIEHIx1_ASAP7_75t_" + vt_of(master), {}, {"H": tie_net}, positions.get(name))
    for load, pin in old.loads.get(output, []):
        if pin == "SI":
            tied.append((load, pin, output, connections.get("SI")))
        else:
            tied.append((load, pin, output, tie_net))
    print(f"register {name} holds a constant: removed, {len(old.loads.get(output, []))} loads moved", flush=True)

rewired = list(tied)
for point in changed:
    owner, pin = point
    net = new_points[point]
    if owner == "port":
        sys.exit(f"FAIL output port {pin} changed; the patch does not rewire ports")
    anchor = positions.get(owner)
    rewired.append((owner, pin, old_points[point], resolve(net, anchor)))

# The patched netlist against the new one at every point, new registers and
# clock gates included, on values drawn afresh, so that a net taken from the
# routed design by a chance match shows.
for owner, pin, before, after in rewired:
    old.cells[owner][1][pin] = after
for name, (master, inputs, outputs, anchor) in new_cells.items():
    if name not in old.cells:
        connect_cell(old, name, master, {**inputs, **outputs}, outputs)
random.seed(2)
leaf_values.clear()
check_old = simulate(old, old_constant_registers)
check_new = simulate(new, constant_registers)
patched_points = points(old)
unchecked = [point for point in new_points if point not in patched_points]
wrong = [point for point, net in sorted(new_points.items()) if point in patched_points
         and check_new.get(net, 0) != check_old.get(patched_points[point], 0)]
print(f"check on fresh values: {len(new_points) - len(unchecked)} points compared, {len(wrong)} differ", flush=True)
if wrong:
    sys.exit(f"FAIL the patched netlist differs from the new one at {len(wrong)} points: {wrong[:5]}")

# scan: the new registers are shared out over the clk chains so that the chains stay
# within one flop of each other, each share joining its chain at the link nearest to it
new_flops = sorted(name for name, cell in new_cells.items() if cell[0].startswith("SDF"))
chain_edits = []
si_loads = {}
for name, (master, connections, outputs, box) in old.cells.items():
    if master.startswith("SDF") and connections.get("SI"):
        si_loads.setdefault(connections["SI"], []).append(name)


def next_flop(net, depth=0):
    for load, pin in old.loads.get(net, []):
        master = old.cells[load][0]
        if pin == "SI" and master.startswith("SDF"):
            return load
    for load, pin in old.loads.get(net, []):
        master, connections, outputs, box = old.cells[load]
        if depth < 16 and master.startswith(("BUF", "INV", "HB", "CKINV")) and "Y" in connections:
            found = next_flop(connections["Y"], depth + 1)
            if found:
                return found
    return None


chains = []
for port in sorted((port for port in old.ports if port.startswith("scan_in[")), key=lambda p: int(p[8:-1])):
    order = []
    net = port
    while True:
        flop = next_flop(net)
        if flop is None or flop in order:
            break
        order.append(flop)
        net = old.cells[flop][1]["QN"]
    chains.append(order)
longest = max(len(order) for order in chains)
clk_chains = [order for order in chains if len(order) > longest // 2]
lengths = [len(order) - sum(1 for flop in order if ("cell", flop, "QN") in old_constant_registers) for order in clk_chains]
total = sum(lengths) + len(new_flops)
base, extra = divmod(total, len(clk_chains))
ranking = sorted(range(len(clk_chains)), key=lambda index: -lengths[index])
targets = [0] * len(clk_chains)
for rank, index in enumerate(ranking):
    targets[index] = base + (1 if rank < extra else 0)
shares = [targets[index] - lengths[index] for index in range(len(clk_chains))]
if any(share < 0 for share in shares):
    sys.exit(f"FAIL the chains ({lengths}) cannot take {len(new_flops)} registers within one flop of each other")
print(f"scan: chains of {lengths} take {shares} new registers", flush=True)

unassigned = list(new_flops)
for index, order in enumerate(clk_chains):
    if not shares[index]:
        continue
    placed_flops = [positions[flop] for flop in order if flop in positions]
    def gap_to_chain(flop):
        anchor = new_cells[flop][3]
        return min(distance(anchor, point) for point in placed_flops[::8])
    unassigned.sort(key=gap_to_chain)
    group = sorted(unassigned[:shares[index]])
    unassigned = unassigned[shares[index]:]
    centre = (sum(new_cells[flop][3][0] for flop in group) / len(group),
              sum(new_cells[flop][3][1] for flop in group) / len(group))
    best = None
    for position, flop in enumerate(order[:-1]):
        net = old.cells[flop][1].get("QN")
        follower = order[position + 1]
        if si_loads.get(net, []) != [follower] or flop not in positions:
            continue
        if ("cell", flop, "QN") in old_constant_registers or ("cell", follower, "QN") in old_constant_registers:
            continue
        gap = distance(positions[flop], centre)
        if best is None or gap < best[0]:
            best = (gap, flop, net, follower)
    if best is None:
        sys.exit(f"FAIL no direct link in chain {index} for the new registers")
    _, first, net, follower = best
    previous = net
    for flop in group:
        new_cells[flop][1]["SI"] = previous
        previous = new_cells[flop][2]["QN"]
    chain_edits.append((follower, "SI", net, previous))

# routed cells that drive nothing once the points are rewired
load_count = {net: len(loads) for net, loads in old.loads.items()}
for owner, pin, before, after in rewired:
    load_count[before] = load_count.get(before, 0) - 1
for follower, pin, before, after in chain_edits:
    load_count[before] = load_count.get(before, 0) - 1
for cell in new_cells.values():
    for net in cell[1].values():
        load_count[net] = load_count.get(net, 0) + 1
for owner, pin, before, after in rewired + chain_edits:
    load_count[after] = load_count.get(after, 0) + 1
dead = [key[1] for key in sorted(old_constant_registers)]
for name in dead:
    for pin, source in old.cells[name][1].items():
        if pin not in old.cells[name][2]:
            load_count[source] = load_count.get(source, 0) - 1
queue = [source for name in dead for pin, source in old.cells[name][1].items()
         if pin not in old.cells[name][2] and load_count.get(source, 0) <= 0]
queue += [before for owner, pin, before, after in rewired + chain_edits if load_count.get(before, 0) <= 0]
queue += [moved for driver, pin, root, moved in moves if load_count.get(moved, 0) <= 0]
while queue:
    net = queue.pop()
    if net not in old.drivers or net in old.ports:
        continue
    name, pin = old.drivers[net]
    master, connections, outputs, box = old.cells[name]
    if box or master.startswith("TIE") or name in dead:
        continue
    if any(load_count.get(connections.get(output), 0) > 0 for output in outputs):
        continue
    dead.append(name)
    for input_pin, source in connections.items():
        if input_pin in outputs:
            continue
        load_count[source] = load_count.get(source, 0) - 1
        if load_count[source] <= 0:
            queue.append(source)

# new cells go to the mean position of what they connect to
net_members = {}
for name, (master, inputs, outputs, anchor) in new_cells.items():
    for net in list(inputs.values()) + list(outputs.values()):
        net_members.setdefault(net, []).append(name)
for owner, pin, before, after in rewired + chain_edits:
    net_members.setdefault(after, []).append(owner)
cell_position = {name: cell[3] for name, cell in new_cells.items()}
for round_number in range(20):
    for name, (master, inputs, outputs, anchor) in new_cells.items():
        points = []
        for net in list(inputs.values()) + list(outputs.values()):
            if net in old.drivers or net in old.loads:
                position = net_position(old, net)
                if position:
                    points.append(position)
            for member in net_members.get(net, []):
                if member != name:
                    position = cell_position.get(member) or positions.get(member)
                    if position:
                        points.append(position)
        if points:
            cell_position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
# a new clock gate sits among its registers, so that its output wire stays short
for name, (master, inputs, outputs, anchor) in new_cells.items():
    if master.startswith("ICG"):
        members = [member for member in net_members.get(outputs.get("GCLK"), []) if member != name]
        points = [cell_position.get(member) or positions.get(member) for member in members]
        points = [point for point in points if point]
        if points:
            cell_position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
for name, cell in new_cells.items():
    new_cells[name] = cell[:3] + (cell_position[name],)

# database edits
def brace(name):
    return "{" + name + "}"


def db_name(name):
    """An instance name as the database keeps names read from Verilog, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


touched = set()
lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
lines.append("# nets")
created = {net for net in new_nets.values() if net.startswith(arguments.prefix + "_")}
created |= {moved for driver, pin, root, moved in moves}
for net in sorted(created):
    lines.append(f"odb::dbNet_create $block {brace(net)}")
lines.append("")
lines.append("# rectified nets: their routed drivers move to a net of their own")
for driver, pin, root, moved in moves:
    lines.append(f"eco_connect {brace(driver)} {pin} {brace(moved)}")
    touched.add(root)
    touched.add(moved)
lines.append("")
lines.append("# cells, at the mean of what they connect to")
for name, (master, inputs, outputs, anchor) in sorted(new_cells.items()):
    x, y = anchor if anchor else (0, 0)
    lines.append(f"eco_cell {brace(db_name(name))} {master} {int(x)} {int(y)}")
    for pin, net in sorted({**inputs, **outputs}.items()):
        lines.append(f"eco_connect {brace(db_name(name))} {pin} {brace(net)}")
        touched.add(net)
lines.append("")
lines.append("# rewired pins")
for owner, pin, before, after in rewired + chain_edits:
    lines.append(f"eco_connect {brace(owner)} {pin} {brace(after)}")
    touched.add(before)
    touched.add(after)
lines.append("")
lines.append("# logic left without loads")
for name in sorted(dead):
    for pin, net in old.cells[name][1].items():
        touched.add(net)
    lines.append(f"eco_remove {brace(name)}")
lines.append("")
lines.append("set eco_touched_nets {")
for net in sorted(touched):
    lines.append(f"    {brace(net)}")
lines.append("}")
lines.append(f"set eco_new_cells {{{' '.join(brace(db_name(name)) for name in sorted(new_cells))}}}")
with open(arguments.tcl, "w") as stream:
    stream.write("\n".join(lines) + "\n")

with open(arguments.report, "w") as stream:
    stream.write(f"points {len(new_points)}\n")
    stream.write(f"changed_points {len(changed)}\n")
    stream.write(f"new_registers_and_gates {sum(1 for name in new_cells if name in added_set)}\n")
    stream.write(f"cells_added {len(new_cells)}\n")
    stream.write(f"cells_removed {len(dead)}\n")
    stream.write(f"nets_reused {len(reused)}\n")
    stream.write(f"nets_added {len(created)}\n")
    stream.write(f"rectified {len(moves)}\n")
    stream.write(f"nets_touched {len(touched)}\n")
    for point in changed:
        stream.write(f"changed {point[0]} {point[1]}\n")
    for name in sorted(dead):
        stream.write(f"removed {name}\n")
    for name in sorted(added_set):
        stream.write(f"{'added' if name in new_cells else 'unused'} {name}\n")
print(open(arguments.report).read().split("changed ")[0], end="")

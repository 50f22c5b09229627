#!/usr/bin/env python3
# Port timing of the block's Liberty model against the port budgets, for the
# integration notes. Budgets count from the mean clock arrival at the block's
# registers, which the layout session measures (mean_arrival lines).

import re
import sys

CLOCK_TRANSITION = 20.0
DATA_TRANSITION = 20.0
LOAD = 5.0
SETUP_UNCERTAINTY = 35.0
HOLD_UNCERTAINTY = 8.0

# group, port pattern, clock, period and budget in ps
GROUPS = [
    ("south", r"ios_", "clk", 1176.0, 470.0),
    ("north snoop", r"snp_", "clk", 1176.0, 640.0),
    ("north home", r"hom_", "clk", 1176.0, 640.0),
    ("west APB", r"apb_", "pclk", 5000.0, 2000.0),
]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_blocks(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indexes = [numbers(found) for found in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = indexes
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        body = text[match.end():position]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for timing in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            early = "sdf_cond" in timing
            tables = {}
            for table, template, body in re.findall(r"(\w+)\((\w+)\)\s*\{([^{}]*)\}", timing):
                values = re.search(r"values\(([^;]*)\);", body)
                if not values:
                    continue
                own = [numbers(found) for found in re.findall(r'index_\d\("([^"]*)"\)', body)]
                indexes = own or templates.get(template, [])
                tables[table] = (indexes, numbers(values.group(1)))
            arcs.append((kind.group(1) if kind else "", related.group(1) if related else "", early, tables))
        pins[name] = (direction.group(1) if direction else "", arcs)
    return templates, pins


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    for low in range(len(axis) - 1):
        if value <= axis[low + 1] or low == len(axis) - 2:
            return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])


def lookup(table, first, second):
    indexes, values = table
    if not indexes:
        return values[0]
    if len(indexes) == 1:
        low, high, share = interpolate(indexes[0], first)
        return values[low] + share * (values[high] - values[low])
    columns = len(indexes[1])
    row_low, row_high, row_share = interpolate(indexes[0], first)
    column_low, column_high, column_share = interpolate(indexes[1], second)

    def at(row, column):
        return values[row * columns + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


def worst(templates, arcs, kind, early, clock):
    found = None
    for arc_kind, related, arc_early, tables in arcs:
        if arc_kind != kind or related != clock or arc_early != early:
            continue
        for name, table in tables.items():
            if name.endswith("_transition"):
                continue
            constraint = kind.startswith(("setup", "hold"))
            second = DATA_TRANSITION if constraint else LOAD
            # a delay table of one axis is indexed by the load alone
            first = CLOCK_TRANSITION if constraint or len(table[0]) > 1 else LOAD
            value = lookup(table, first, second)
            if found is None or (value < found if early else value > found):
                found = value
    return found


def main(library, arrivals):
    text = open(library).read()
    means = {}
    for line in open(arrivals):
        words = line.split()
        if len(words) == 3 and words[0] == "mean_arrival":
            means[words[1]] = float(words[2])
    templates, pins = read_blocks(text)
    if not pins:
        sys.exit(f"FAIL no pins read from {library}")
    print(f"model {library}, clock and data transition {CLOCK_TRANSITION:.0f} ps, load {LOAD:.0f} fF")
    for clock in ("clk", "pclk"):
        if clock not in means:
            sys.exit(f"FAIL no mean arrival of {clock} in {arrivals}")
        print(f"mean_arrival {clock} {means[clock]:.1f}")
    columns = "group budget setup hold input_slack input_hold_slack clock_to_output output_slack output_hold_slack"
    print(columns)
    failed = False
    for group, prefix, clock, period, budget in GROUPS:
        mean = means[clock]
        setup = hold = late = early_out = None
        for name, (direction, arcs) in pins.items():
            if not name.startswith(prefix):
                continue
            if direction == "input":
                value = worst(templates, arcs, "setup_rising", False, clock)
                setup = value if setup is None or (value is not None and value > setup) else setup
                value = worst(templates, arcs, "hold_rising", False, clock)
                hold = value if hold is None or (value is not None and value > hold) else hold
            elif direction == "output":
                value = worst(templates, arcs, "rising_edge", False, clock)
                late = value if late is None or (value is not None and value > late) else late
                value = worst(templates, arcs, "rising_edge", True, clock)
                early_out = value if early_out is None or (value is not None and value < early_out) else early_out
        if None in (setup, hold, late):
            print(f"FAIL {group}: an input or output of the group has no arc to {clock}")
            failed = True
            continue
        input_slack = period - SETUP_UNCERTAINTY - setup - mean - budget
        input_hold = mean - hold - HOLD_UNCERTAINTY
        output_slack = period + mean - budget - SETUP_UNCERTAINTY - late
        # a model with one arc an output gives no early clock to output
        output_hold = "none" if early_out is None else f"{early_out - mean - HOLD_UNCERTAINTY:.1f}"
        print(f"{group.replace(' ', '_')} {budget:.0f} {setup:.1f} {hold:.1f} {input_slack:.1f} {input_hold:.1f} "
              f"{late:.1f} {output_slack:.1f} {output_hold}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: port_timing.py LIBERTY ARRIVALS")
    main(sys.argv[1], sys.argv[2])

#!/usr/bin/env python3
# The block's timing models beside its flat timing, from the results of
# scripts/output_timing.tcl (flat) and scripts/output_model.tcl (the model as a
# chip times it), mode by mode and corner by corner: the terms of the chosen
# outputs' paths, the arcs that sta takes for max and min, the chip's view of
# every group against flat timing, and each group's earliest clock to output.
# It fails when a group's worst slack in the chip's timing of the model differs
# from flat timing by more than LIMIT, or when a check has no figures.
#
# usage: output_report.py OUT MODE:CORNER:FLAT:CHIP:LIB ...

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from port_timing import GROUPS as PORT_GROUPS, SETUP_UNCERTAINTY, read_blocks, lookup  # noqa: E402
from port_timing import worst as port_worst  # noqa: E402

LOAD = 5.0
CORNER_NAMES = {"ss": "SS", "tt": "TT", "ff": "FF"}
# each mode's port groups, as scripts/output_groups.tcl has them: name, ports,
# whether the group has outputs
FUNCTIONAL_GROUPS = [
    ("south", "ios_*", True),
    ("north_snoop", "snp_*", True),
    ("north_home", "hom_*", True),
    ("west_APB", "apb_*", True),
]
MODE_GROUPS = {
    "func": FUNCTIONAL_GROUPS,
    "shift": FUNCTIONAL_GROUPS + [
        ("scan_clk", "scan_*[0:7]", True),
        ("scan_pclk", "scan_*[8]", True),
        ("scan_en", "scan_en", False),
    ],
}
LIMIT = 5.0
ARC_TOLERANCE = 0.5
# corner, kind, side and name of each check that the models must pass
CHECKS = [
    ("ss", "max", "output", "output setup SS"),
    ("tt", "max", "output", "output setup TT"),
    ("ff", "max", "output", "output setup FF"),
    ("ff", "min", "output", "output hold FF"),
    ("ss", "max", "input", "input setup SS"),
    ("ff", "min", "input", "input hold FF"),
]


def slack_value(word):
    return None if word == "none" else float(word)


def read_flat(path):
    flat = {"terms": {}, "groups": {}, "edges": {}, "ports": [], "means": {}, "references": {}, "clocks": {},
            "mode": None}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "mode":
            flat["mode"] = words[1]
        elif words[0] == "ports":
            flat["ports"] = words[1:]
        elif words[0] == "port_clock":
            flat["clocks"][words[1]] = words[2]
        elif words[0] == "term" and len(words) == 6:
            _, state, kind, port, key, value = words
            flat["terms"].setdefault((state, kind, port), {})[key] = value
        elif words[0] == "term" and len(words) == 5:
            _, state, kind, port, key = words
            flat["terms"].setdefault((state, kind, port), {})[key] = ""
        elif words[0] == "group" and words[3] == "output":
            _, group, kind, _, port, arrival, _, driver, _, slack, _, start = words[:12]
            flat["groups"][(group, kind, "output")] = {
                "port": port, "arrival": float(arrival), "driver": float(driver), "slack": float(slack), "start": start}
        elif words[0] == "group" and words[3] == "input":
            flat["groups"][(words[1], words[2], "input")] = {"slack": slack_value(words[5]), "clocks": words[7:9]}
        elif words[0] == "clock_edge":
            flat["edges"][(words[1], words[2], words[3])] = (float(words[4]), float(words[5]))
        elif words[0] == "mean_arrival":
            flat["means"][words[1]] = float(words[2])
        elif words[0] == "reference_pin":
            flat["references"][words[1]] = words[2]
    return flat


def read_chip(path):
    chip = {"ports": {}, "groups": {}, "arcs": {}, "mode": None}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "corner" and "mode" in words:
            chip["mode"] = words[words.index("mode") + 1]
        elif words[0] == "port":
            _, state, kind, port, _, arrival, _, slack = words
            chip["ports"][(state, kind, port)] = (float(arrival), float(slack))
        elif words[0] == "group" and words[4] == "output":
            _, state, group, kind, _, port, arrival, _, slack = words
            chip["groups"][(state, group, kind, "output")] = {"port": port, "arrival": float(arrival), "slack": float(slack)}
        elif words[0] == "group" and words[4] == "input":
            chip["groups"][(words[1], words[2], words[3], "input")] = {"slack": slack_value(words[6])}
        elif words[0] == "arc":
            _, kind, port, rf, arrival = words
            chip["arcs"][(kind, port, rf)] = None if arrival == "none" else float(arrival)
    return chip


def table_arcs(library, with_pin=False):
    """Each output's late and early clock-to-output arcs, read at 5 fF as
    scripts/port_timing.py reads them, or at 5 fF and the pin's own load."""
    text = open(library).read()
    _, pins = read_blocks(text)
    capacitance = dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output;\s*capacitance\s*:\s*([\d.]+);', text))
    arcs = {}
    for name, (direction, timing) in pins.items():
        if direction != "output":
            continue
        at = LOAD + (float(capacitance[name]) if with_pin else 0.0)
        for kind, related, early, tables in timing:
            if kind != "rising_edge":
                continue
            for table in ("cell_rise", "cell_fall"):
                if table in tables:
                    arcs[(name, table, "early" if early else "late")] = lookup(tables[table], at, at)
    return arcs


def value(terms, key):
    return float(terms[key])


def port_section(corner, flat, model, port, lines):
    states = ["flat", "driven", "derated", "model"]
    terms = {state: flat["terms"][(state, "max", port)] for state in states}
    edge = terms["flat"]["edge"]
    table = "cell_rise" if edge == "^" else "cell_fall"
    name = CORNER_NAMES[corner]
    clock = flat["clocks"][port]
    clock_edge = flat["edges"][("driven", clock, "rise")][0]
    lines.append(f"{port} at {name}, latest path, {'rise' if edge == '^' else 'fall'} at the port, in ps from the {clock} port's edge")
    lines.append(f"  launching register {terms['flat']['launch_pin']}, reference register {terms['flat']['ref_pin']}")
    header = f"  {'term':38s} {'flat':>9s} {'no derate':>10s} {'no driver':>10s} {'neither':>9s}"
    lines.append(header)
    rows = [
        ("clock port driving cell (BUFx2)", "driver"),
        ("clock tree cells to the register", "clock_cells"),
        ("clock tree nets to the register", "clock_nets"),
        ("clock latency at the register", "launch_latency"),
        ("clock to Q", "clock_to_q"),
        ("data cells", "data_cells"),
        ("data nets", "data_nets"),
        ("arrival at the port", "arrival"),
        ("reference register's clock latency", "ref_latency"),
        ("setup uncertainty", "uncertainty"),
        ("output delay (budget)", "external"),
        ("required", "required"),
        ("slack", "slack"),
    ]
    for label, key in rows:
        cells = " ".join(f"{value(terms[state], key):>{9 if state in ('flat', 'model') else 10}.1f}" for state in states)
        lines.append(f"  {label:38s} {cells}")
    lines.append(f"  (flat: the constraints as they are; no derate: derates at 1; no driver: no driving cells;")
    lines.append(f"   neither: the conditions the model is written in; the clock port's edge is"
                 f" {clock_edge:.1f} ps with the driving cell, 0 ps without)")
    flat_arrival = value(terms["flat"], "arrival")
    driven = value(terms["driven"], "arrival")
    driver = value(terms["driven"], "driver")
    chip, library = model
    arcs = table_arcs(library)
    at_load = arcs[(port, table, "late")]
    worst = max(arcs[(port, "cell_rise", "late")], arcs[(port, "cell_fall", "late")])
    chip_arc = chip["ports"][("arc", "max", port)][0]
    chip_view = chip["ports"][("chip", "max", port)][0]
    lines.append("  model, written with the driving cells' edges:")
    lines.append(f"    arc read at 5 fF, as port_timing.py reads it     {at_load:8.1f}"
                 f"   (worst of rise and fall {worst:.1f})")
    lines.append(f"    arc at 5 fF and the pin's own load, as a chip    {chip_arc:8.1f}")
    lines.append(f"    arc x 1.05, the chip's late derate               {chip_arc * 1.05:8.1f}")
    lines.append(f"    and the chip's own BUFx2 on the clock, derated   {chip_view - chip_arc * 1.05:8.1f}")
    lines.append(f"    chip's arrival                                   {chip_view:8.1f}"
                 f"   flat - chip {flat_arrival - chip_view:6.1f}")
    lines.append(f"    flat - arc at 5 fF                               {flat_arrival - at_load:8.1f}, of which")
    lines.append(f"      derate 5% (flat - no derate)                   {flat_arrival - driven:8.1f}")
    lines.append(f"      clock port driving cell's delay                {driver:8.1f}")
    lines.append(f"      model's arc against flat at its conditions     {driven - driver - chip_arc:8.1f}")
    lines.append(f"      pin's own load, left out of the 5 fF reading   {chip_arc - at_load:8.1f}")
    lines.append("")


def arc_section(corner, flat, model, lines):
    """The arcs that sta takes: the late table for max and the early one for min."""
    chip, library = model
    arcs = table_arcs(library, with_pin=True)
    failed = []
    lines.append(f"Arcs taken by sta at {CORNER_NAMES[corner]}, no driver and no derate, at 5 fF and the pin's own load")
    lines.append(f"  {'output':20s} {'analysis':8s} {'edge':5s} {'table':>8s} {'sta':>8s} {'late':>8s} {'early':>8s}")
    for port in flat["ports"]:
        for kind, label in (("max", "late"), ("min", "early")):
            for rf in ("rise", "fall"):
                table = arcs.get((port, f"cell_{rf}", label))
                late = arcs.get((port, f"cell_{rf}", "late"))
                early = arcs.get((port, f"cell_{rf}", "early"))
                found = chip["arcs"].get((kind, port, rf))
                if table is None or found is None:
                    failed.append(f"{port} {kind} {rf}: no {label} arc or no {kind} path")
                    lines.append(f"  {port:20s} {kind:8s} {rf:5s} {'none':>8s} {'none':>8s}")
                    continue
                lines.append(f"  {port:20s} {kind:8s} {rf:5s} {table:8.1f} {found:8.1f} {late:8.1f}"
                             f" {early if early is not None else float('nan'):8.1f}")
                if abs(found - table) > ARC_TOLERANCE:
                    failed.append(f"{port} {kind} {rf}: sta reads {found:.1f} ps, the {label} arc {table:.1f} ps")
    lines.append("  (table: the late arc for max, the early arc for min; sta: the arrival in its own timing)")
    lines.append("")
    return [f"FAIL arcs at {CORNER_NAMES[corner]}: {item}" for item in failed]


def group_section(mode, corner, flat, model, lines):
    name = CORNER_NAMES[corner]
    chip = model[0]
    lines.append(f"Worst slack of each group in mode {mode} at {name}: flat timing against the model as a chip times it"
                 " (its BUFx2 drivers, 5% derates, budgets from the flat reference register)")
    lines.append(f"  {'group':12s} {'out setup':>19s} {'out hold':>19s} {'in setup':>19s} {'in hold':>19s}")
    lines.append(f"  {'':12s}" + "   flat  model  diff" * 4)
    for group, _, _ in MODE_GROUPS[mode]:
        cells = []
        for kind, side in (("max", "output"), ("min", "output"), ("max", "input"), ("min", "input")):
            f = flat["groups"].get((group, kind, side), {}).get("slack")
            m = chip["groups"].get(("chip", group, kind, side), {}).get("slack")
            if f is None or m is None:
                cells.append(f"{'-':>7s}{'-':>7s}{'-':>6s}")
            else:
                cells.append(f"{f:7.1f}{m:7.1f}{m - f:6.1f}")
        lines.append(f"  {group:12s} " + "".join(cells))
    for group, _, _ in MODE_GROUPS[mode]:
        for kind, label in (("max", "setup"), ("min", "hold")):
            clocks = flat["groups"].get((group, kind, "input"), {}).get("clocks", [])
            if len(clocks) == 2 and clocks[0] != clocks[1]:
                lines.append(f"  {group}: the worst flat input {label} path runs from {clocks[0]} to {clocks[1]},"
                             " under the bound between the clocks; the setup arcs of the capture clock carry the difference")
    lines.append("  (diff: model less flat; positive means the model is optimistic)")
    lines.append("")


def port_timing_section(corner, flat, model, lines):
    """The models' group slacks as scripts/port_timing.py computes them, beside flat timing."""
    name = CORNER_NAMES[corner]
    lines.append(f"The same groups at {name} as scripts/port_timing.py reads a model (20 ps edges, 5 fF, no derate,"
                 f" budgets from the mean register arrival of flat timing)")
    lines.append(f"  {'group':12s} {'out setup':>19s} {'in setup':>19s}")
    lines.append(f"  {'':12s}" + "   flat  model  diff" * 2)
    for library in [model[1]]:
        _, pins = read_blocks(open(library).read())
        for group, prefix, clock, period, budget in PORT_GROUPS:
            key = group.replace(" ", "_")
            mean = flat["means"][clock]
            setup = late = None
            for pin, (direction, arcs) in pins.items():
                if not pin.startswith(prefix):
                    continue
                if direction == "input":
                    found = port_worst(None, arcs, "setup_rising", False, clock)
                    setup = found if setup is None or (found is not None and found > setup) else setup
                elif direction == "output":
                    found = port_worst(None, arcs, "rising_edge", False, clock)
                    late = found if late is None or (found is not None and found > late) else late
            out_model = period + mean - budget - SETUP_UNCERTAINTY - late
            in_model = period - SETUP_UNCERTAINTY - setup - mean - budget
            out_flat = flat["groups"][(key, "max", "output")]["slack"]
            in_flat = flat["groups"][(key, "max", "input")]["slack"]
            lines.append(f"  {key:12s} {out_flat:7.1f}{out_model:7.1f}{out_model - out_flat:6.1f}"
                         f"{in_flat:7.1f}{in_model:7.1f}{in_model - in_flat:6.1f}")
    lines.append("")


def hold_section(mode, corner, flat, model, lines):
    name = CORNER_NAMES[corner]
    chip = model[0]
    lines.append(f"Earliest clock to output of each group in mode {mode} at {name} (hold at the chip's receivers),"
                 " in ps from the clock port's edge")
    lines.append(f"  {'group':12s} {'output':18s} {'flat':>7s} {'driver':>7s} {'from pin':>8s} {'early arc':>10s} {'chip':>7s}")
    for group, _, has_outputs in MODE_GROUPS[mode]:
        if not has_outputs:
            continue
        f = flat["groups"][(group, "min", "output")]
        arc = chip["groups"][("arc", group, "min", "output")]
        view = chip["groups"][("chip", group, "min", "output")]
        lines.append(f"  {group:12s} {f['port']:18s} {f['arrival']:7.1f} {f['driver']:7.1f} {f['arrival'] - f['driver']:8.1f}"
                     f" {arc['arrival']:10.1f} {view['arrival']:7.1f}")
    lines.append("  (flat: earliest arrival over every output of the group, early derates, the BUFx2 on the clock port;")
    lines.append("   from pin: less that cell's delay; early arc: the model's smallest arc of the group at 5 fF and the pin's own load;")
    lines.append("   chip: the model with the chip's BUFx2 on the clock and early derate 0.95)")
    lines.append("")


def verdict_section(mode, results, lines):
    """Model less flat for every group and check of one mode, against the limit."""
    failed = []
    lines.append(f"Model less flat in mode {mode}, worst slack of each group in ps (limit {LIMIT:.0f} ps either way)")
    lines.append(f"  {'ports':12s}" + "".join(f" {label:>16s}" for _, _, _, label in CHECKS))
    for group, ports, has_outputs in MODE_GROUPS[mode]:
        cells = []
        for corner, kind, side, label in CHECKS:
            if side == "output" and not has_outputs:
                cells.append(f" {'-':>16s}")
                continue
            if corner not in results:
                cells.append(f" {'not run':>16s}")
                failed.append(f"FAIL {mode} {ports} {label}: corner {CORNER_NAMES[corner]} not timed")
                continue
            flat, model = results[corner]
            f = flat["groups"].get((group, kind, side), {}).get("slack")
            m = model[0]["groups"].get(("chip", group, kind, side), {}).get("slack")
            if f is None or m is None:
                cells.append(f" {'none':>16s}")
                failed.append(f"FAIL {mode} {ports} {label}: no slack in the flat or the chip result")
                continue
            difference = m - f
            cells.append(f" {difference:16.1f}")
            if abs(difference) > LIMIT:
                side_word = "optimistic" if difference > 0 else "pessimistic"
                failed.append(f"FAIL {mode} {ports} {label}: model {abs(difference):.1f} ps {side_word}"
                              f" (flat {f:.1f}, model {m:.1f})")
        lines.append(f"  {ports:12s}" + "".join(cells))
    lines.append("  (positive: the model's slack is larger than flat timing's, so the model is optimistic)")
    lines.append("")
    return failed


def main(out, specs):
    lines = []
    results = {}
    failed = []
    for spec in specs:
        mode, corner, flat_path, chip_path, library = spec.split(":", 4)
        if mode not in MODE_GROUPS or corner not in CORNER_NAMES:
            sys.exit(f"FAIL unknown mode or corner in {spec}")
        flat = read_flat(flat_path)
        model = (read_chip(chip_path), library)
        for source, found in ((flat_path, flat["mode"]), (chip_path, model[0]["mode"])):
            if found != mode:
                failed.append(f"FAIL {mode} {CORNER_NAMES[corner]}: {source} is of mode {found}")
        results.setdefault(mode, {})[corner] = (flat, model)
        name = CORNER_NAMES[corner]
        lines.append(f"== {mode} {name}: flat {flat_path}, model {library}")
        for clock, pin in sorted(flat["references"].items()):
            lines.append(f"reference register of {clock}: {pin}")
        for clock, mean in sorted(flat["means"].items()):
            lines.append(f"mean register clock arrival of {clock} in flat timing: {mean:.1f} ps")
        for clock in ("clk", "pclk"):
            rise = flat["edges"][("driven", clock, "rise")]
            fall = flat["edges"][("driven", clock, "fall")]
            lines.append(f"edge of the BUFx2 at {clock}: rise {rise[0]:.1f}, fall {fall[0]:.1f} ps (late)")
        lines.append("")
        for port in flat["ports"]:
            port_section(corner, flat, model, port, lines)
        failed += arc_section(corner, flat, model, lines)
        group_section(mode, corner, flat, model, lines)
        # port_timing.py reads the functional model alone
        if mode == "func":
            port_timing_section(corner, flat, model, lines)
        hold_section(mode, corner, flat, model, lines)
    for mode in results:
        failed += verdict_section(mode, results[mode], lines)
    lines += failed
    lines.append(f"output timing: {'FAIL' if failed else 'PASS'}, {len(failed)} failed")
    text = "\n".join(lines) + "\n"
    with open(out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: output_report.py OUT MODE:CORNER:FLAT:CHIP:LIB ...")
    sys.exit(main(sys.argv[1], sys.argv[2:]))

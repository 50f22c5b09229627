#!/usr/bin/env python3
"""Full-load run of several designs over many seeds, with the dispatch probe bound in."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", action="append", required=True, help="NAME=design.json")
parser.add_argument("--probe", required=True)
parser.add_argument("--cells", required=True, action="append", help="models of the kit cells that the RTL names")
parser.add_argument("--out", required=True)
parser.add_argument("--seeds", type=int, default=40)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--home-rt", type=int, default=31)
parser.add_argument("--period-ns", default="1.176")
arguments = parser.parse_args()

PATTERNS = {
    "inbound": re.compile(r"^FIGURE inbound_per_cycle ([0-9.]+)$"),
    "held": re.compile(r"^FIGURE held_cycles (\d+)$"),
    "queue": re.compile(r"^FIGURE general_queue_max (\d+)$"),
    "probe": re.compile(r"^PROBE dispatch_holds pool (\d+) bank (\d+) shared_bank (\d+) older_writeback (\d+) "
                        r"writeback (\d+) writebacks (\d+) general_queue_max (\d+)$"),
    "errors": re.compile(r"^checks \d+, errors (\d+)"),
}


def build(name, design_path):
    design = json.load(open(design_path))
    folder = os.path.join(arguments.out, name)
    os.makedirs(folder, exist_ok=True)
    macros = sorted(os.path.join(os.path.dirname(design_path), "tb", "macros", f)
                    for f in os.listdir(os.path.join(os.path.dirname(design_path), "tb", "macros"))
                    if f.endswith(".sv"))
    files = arguments.cells + design["files"] + macros + design["bench"]["files"] + [arguments.probe]
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    log = open(os.path.join(folder, "build.log"), "w")
    status = subprocess.call(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                              "--top-module", "iodc_tb", "-f", os.path.join(folder, "files.f"),
                              "--Mdir", os.path.join(folder, "obj"), "-o", "../sim", "-j", str(arguments.threads)],
                             stdout=log, stderr=subprocess.STDOUT)
    if status:
        raise SystemExit(f"{name}: the simulator build failed, see {folder}/build.log")
    return os.path.join(folder, "sim")


def run(name, simulator, seed):
    log_path = os.path.join(arguments.out, name, f"seed{seed}.log")
    with open(log_path, "w") as log:
        status = subprocess.call([simulator, "+test=workload", f"+home_rt={arguments.home_rt}", f"+seed={seed}",
                                  f"+period_ns={arguments.period_ns}"], stdout=log, stderr=subprocess.STDOUT)
    found = {}
    verdict = None
    for line in open(log_path):
        line = line.rstrip("\n")
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[key] = match.groups()
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.split()[1]
    missing = [key for key in PATTERNS if key not in found]
    if status or missing or verdict is None:
        sys.exit(f"{name} seed {seed}: exit {status}, missing {missing or 'verdict'} in {log_path}")
    pool, bank, shared, older, writeback, writebacks, depth = found["probe"]
    return {"design": name, "seed": seed, "inbound": found["inbound"][0], "held": found["held"][0],
            "general_queue_max": found["queue"][0], "probe_queue_max": depth, "pool_holds": pool,
            "bank_holds": bank, "shared_bank_holds": shared, "older_writeback_holds": older,
            "writeback_holds": writeback,
            "writebacks": writebacks, "bench_errors": found["errors"][0], "verdict": verdict}


os.makedirs(arguments.out, exist_ok=True)
designs = [entry.split("=", 1) for entry in arguments.design]
with concurrent.futures.ThreadPoolExecutor(len(designs)) as pool:
    simulators = list(pool.map(lambda design: build(*design), designs))

jobs = [(name, simulator, seed) for (name, _), simulator in zip(designs, simulators)
        for seed in range(1, arguments.seeds + 1)]
with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
    rows = list(pool.map(lambda job: run(*job), jobs))

columns = list(rows[0])
with open(os.path.join(arguments.out, "seeds.csv"), "w") as handle:
    handle.write(",".join(columns) + "\n")
    for row in rows:
        handle.write(",".join(str(row[c]) for c in columns) + "\n")

for entry in arguments.design:
    name = entry.split("=", 1)[0]
    mine = [row for row in rows if row["design"] == name]
    rates = [float(row["inbound"]) for row in mine]
    full = [row["seed"] for row in mine if float(row["inbound"]) >= 1.0]
    failed = [row["seed"] for row in mine if row["verdict"] != "PASS"]
    holds = [int(row["pool_holds"]) + int(row["bank_holds"]) + int(row["older_writeback_holds"]) for row in mine]
    depths = [int(row["general_queue_max"]) for row in mine]
    held = [row["seed"] for row in mine if int(row["held"]) > 0]
    print(f"{name}: {len(full)} of {len(mine)} seeds at 1.0, mean {sum(rates) / len(rates):.5f}, "
          f"lowest {min(rates):.4f}, pool, bank and older writeback holds {min(holds)} to {max(holds)}, "
          f"deepest general queue {min(depths)} to {max(depths)}, stack held back at seeds {held or 'none'}, "
          f"seed 1 {mine[0]['inbound']}, bench failed at seeds {failed or 'none'}")

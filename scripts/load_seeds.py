#!/usr/bin/env python3
"""A full-load test of the bench over many seeds, with the probes built in, judged against the full rate."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="the bench built with the probes")
parser.add_argument("--test", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--seeds", type=int, default=40)
parser.add_argument("--first-seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--home-rt", type=int, default=31)
parser.add_argument("--period-ns", default="1.176")
parser.add_argument("--queue-limit", type=int, default=27, help="room of the general queue at this round trip")
parser.add_argument("--figure-prefix", default="", help="prefix of the run's rate figures, such as all_miss_")
parser.add_argument("--plusarg", action="append", default=[], help="another plusarg for every run, such as mix=rdcur")
arguments = parser.parse_args()
prefix = re.escape(arguments.figure_prefix)

PATTERNS = {
    "inbound": re.compile(rf"^FIGURE {prefix}inbound_per_cycle ([0-9.]+)$"),
    "held": re.compile(rf"^FIGURE {prefix}held_cycles (\d+)$"),
    "queue": re.compile(rf"^FIGURE {prefix}general_queue_max (\d+)$"),
    "window": re.compile(r"^window: cycles (\d+) to (\d+), (\d+) requests, (\d+) snoops"),
    "dispatch": re.compile(r"^PROBE dispatch_holds pool (\d+) bank (\d+) shared_bank (\d+) older_writeback (\d+) "
                           r"writeback (\d+) writebacks (\d+) general_queue_max (\d+)$"),
    "picker": re.compile(r"^PROBE home_picker meetings (\d+) entries_behind (\d+) judged (\d+) judged_behind (\d+)$"),
    "window_probe": re.compile(r"^PROBE window 1 general_queue_max (\d+) pool (\d+) other (\d+)$"),
    "pool_probe": re.compile(r"^PROBE pool cycles (\d+) full (\d+) home_wait ([0-9.]+) completion_wait ([0-9.]+) "
                            r"parked ([0-9.]+) other ([0-9.]+)$"),
    "timed": re.compile(r"^snoop model: .*; (\d+) request reads timed, (\d+) of them judged, (\d+) of those behind"),
    "errors": re.compile(r"^checks (\d+), errors (\d+)"),
}


def run(seed):
    log_path = os.path.join(arguments.out, f"seed{seed}.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.call([arguments.simulator, f"+test={arguments.test}", f"+home_rt={arguments.home_rt}",
                                  f"+seed={seed}"] + [f"+{plusarg}" for plusarg in arguments.plusarg] +
                                 [f"+period_ns={arguments.period_ns}"],
                                 stdout=log, stderr=subprocess.STDOUT)
    wall = time.monotonic() - start
    found = {}
    verdict = "none"
    for line in open(log_path):
        line = line.rstrip("\n")
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[key] = match.groups()
        if line in ("BENCH PASS", "BENCH FAIL") and verdict != "FAIL":
            verdict = line.split()[1]
    missing = [key for key in PATTERNS if key not in found]
    if missing:
        sys.exit(f"seed {seed}: exit {status}, no {', '.join(missing)} in {log_path}")
    window_start, window_end, requests, snoops = (int(value) for value in found["window"])
    pool, bank, shared, older, _, writebacks, probe_depth = (int(value) for value in found["dispatch"])
    meetings, behind, judged, judged_behind = (int(value) for value in found["picker"])
    window_depth, window_pool, window_other = (int(value) for value in found["window_probe"])
    pool_cycles, pool_full = (int(value) for value in found["pool_probe"][:2])
    home_wait, completion_wait, parked, other = (float(value) for value in found["pool_probe"][2:])
    row = {"seed": seed, "inbound": found["inbound"][0], "requests": requests, "cycles": window_end - window_start,
           "held": int(found["held"][0]), "general_queue_max": int(found["queue"][0]),
           "probe_queue_max": probe_depth, "window_queue_max": window_depth, "window_pool_holds": window_pool,
           "window_other_holds": window_other, "pool_full_share": round(pool_full / pool_cycles, 4),
           "home_wait": home_wait, "completion_wait": completion_wait, "parked": parked, "pipeline_and_home": other,
           "pool_holds": pool, "bank_holds": bank, "shared_bank_holds": shared,
           "older_writeback_holds": older, "writebacks": writebacks, "picker_meetings": meetings,
           "picker_behind": behind, "picker_judged": judged, "picker_judged_behind": judged_behind,
           "reads_judged": int(found["timed"][1]), "reads_judged_behind": int(found["timed"][2]),
           "bench_errors": int(found["errors"][1]), "verdict": verdict,
           "exit": status, "wall_s": round(wall, 1)}
    reasons = []
    if status != 0 or row["verdict"] != "PASS":
        reasons.append(f"bench {row['verdict']}, exit {status}")
    if row["requests"] < row["cycles"]:
        reasons.append(f"{row['requests']} requests in {row['cycles']} cycles")
    if row["held"] > 0:
        reasons.append(f"{row['held']} held cycles")
    if row["general_queue_max"] > arguments.queue_limit:
        reasons.append(f"general queue {row['general_queue_max']} over {arguments.queue_limit}")
    row["failed"] = "; ".join(reasons)
    return row


os.makedirs(arguments.out, exist_ok=True)
with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
    rows = list(pool.map(run, range(arguments.first_seed, arguments.first_seed + arguments.seeds)))

columns = list(rows[0])
with open(os.path.join(arguments.out, "seeds.csv"), "w") as handle:
    handle.write(",".join(columns) + "\n")
    for row in rows:
        handle.write(",".join(str(row[column]) for column in columns) + "\n")


def spread(key, digits=0):
    values = [float(row[key]) for row in rows]
    return f"{min(values):.{digits}f} / {sum(values) / len(values):.{digits + 1}f} / {max(values):.{digits}f}"


failed = [row for row in rows if row["failed"]]
summary = [
    f"test {arguments.test} {' '.join(arguments.plusarg)}, home round trip {arguments.home_rt}, "
    f"seeds {arguments.first_seed} to {arguments.first_seed + arguments.seeds - 1}",
    "figure: min / mean / max",
    f"inbound per cycle: {spread('inbound', 4)}",
    f"held cycles: {spread('held')}",
    f"deepest general queue (GQ_PEAK): {spread('general_queue_max')}, limit {arguments.queue_limit}; "
    f"in the window: {spread('window_queue_max')}",
    f"general head held in the window for the pool: {spread('window_pool_holds')}, "
    f"for its bank queue, the writeback beside it or an older writeback: {spread('window_other_holds')}",
    f"general head held over the run for the pool: {spread('pool_holds')}, bank queue full: {spread('bank_holds')}, "
    f"shared bank: {spread('shared_bank_holds')}, older writeback: {spread('older_writeback_holds')}",
    f"writebacks and releases dispatched: {spread('writebacks')}",
    f"main entries on average, waiting for the home request port: {spread('home_wait', 2)}, for the completion port: "
    f"{spread('completion_wait', 2)}, parked: {spread('parked', 2)}, in the pipeline, at the home or behind their "
    f"stream: {spread('pipeline_and_home', 2)}; share of cycles with the pool full: {spread('pool_full_share', 4)}",
    f"home picker meetings of two or more bank results: {spread('picker_meetings')}, "
    f"total {sum(row['picker_meetings'] for row in rows)}",
    f"meetings with a home request judged exactly: {spread('picker_judged')}, "
    f"total {sum(row['picker_judged'] for row in rows)}, of them the entry that went behind: "
    f"{sum(row['picker_judged_behind'] for row in rows)}",
    f"home requests and hits judged on a timed read: total {sum(row['reads_judged'] for row in rows)}, "
    f"behind another home request {sum(row['reads_judged_behind'] for row in rows)}",
    f"wall time a run, s: {spread('wall_s', 1)}",
    "failed: " + ("; ".join(f"seed {row['seed']} ({row['failed']})" for row in failed) if failed else "none"),
]
with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
    handle.write("\n".join(summary) + "\n")
print("\n".join(summary))
sys.exit(1 if failed else 0)

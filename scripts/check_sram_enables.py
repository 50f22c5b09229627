#!/usr/bin/python3
"""SRAM enables against accesses, from a per-cycle trace of a netlist run.

Once the block is ready after reset, a tag or state macro may read only while
its bank has a request or snoop that has not yet read, and may write only two
cycles after it read, as the bank pipeline reserves the write. A queue register
file may write only for a request taken in the three cycles before, and read
only a word written and not yet read. An idle run enables no macro at all.
"""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("trace")
parser.add_argument("macros")
parser.add_argument("--idle", action="store_true")
arguments = parser.parse_args()

with open(arguments.macros) as stream:
    roles = [line.split()[0] for line in stream if line.strip()]
rows = []
with open(arguments.trace) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) != 6 + 2 * len(roles):
            sys.exit(f"FAIL trace line of {len(fields)} fields: {line.strip()}")
        rows.append(fields)
if not rows:
    sys.exit("FAIL empty trace")

ready_at = next((index for index, row in enumerate(rows) if row[1] == "1"), None)
if ready_at is None:
    sys.exit("FAIL the block never became ready")

errors = []
enables = {role: 0 for role in roles}
pending = {bank: 0 for bank in "0123"}
reads = {role: [] for role in roles}
queue_requests = []
queue_words = {index: 0 for index, role in enumerate(roles) if role.startswith("queue")}
queue_used = {index: set() for index in queue_words}
requests = 0
snoops = 0

for cycle in range(ready_at, len(rows)):
    row = rows[cycle]
    unknown = [value for value in row[1:] if "x" in value or "z" in value]
    if unknown:
        errors.append(f"cycle {cycle}: unknown value in the trace")
        continue
    taken, request_bank, snooped, snoop_bank = row[2] == "1", str(int(row[3], 2)), row[4] == "1", str(int(row[5], 2))
    if taken:
        requests += 1
        pending[request_bank] += 1
        queue_requests.append(cycle)
    if snooped:
        snoops += 1
        pending[snoop_bank] += 1
    # tag macros first, so that a state read can pair with its bank's tag read
    for index in sorted(range(len(roles)), key=lambda index: not roles[index].startswith("tag")):
        role = roles[index]
        first, second = row[6 + 2 * index] == "1", row[7 + 2 * index] == "1"
        if first or second:
            enables[role] += 1
        if role.startswith("queue"):
            write, read = first, second
            if write:
                window = [start for start in queue_requests
                          if cycle - 3 <= start < cycle and start not in queue_used[index]]
                if not window:
                    errors.append(f"cycle {cycle}: queue macro {index} written with no request taken before")
                else:
                    queue_used[index].add(window[0])
                    queue_words[index] += 1
            if read:
                if queue_words[index] <= 0:
                    errors.append(f"cycle {cycle}: queue macro {index} read with no word written")
                else:
                    queue_words[index] -= 1
            continue
        bank = role[-1]
        read, write = first, second
        if read:
            reads[role].append(cycle)
            if role.startswith("tag"):
                if pending[bank] <= 0:
                    errors.append(f"cycle {cycle}: {role} read with no request or snoop for bank {bank}")
                pending[bank] -= 1
            elif cycle not in reads[f"tag{bank}"][-1:] and pending[bank] <= 0:
                errors.append(f"cycle {cycle}: {role} read with no request or snoop for bank {bank}")
        if write and cycle - 2 not in reads[role]:
            errors.append(f"cycle {cycle}: {role} written without its read two cycles before")

for role, count in enables.items():
    print(f"enabled_cycles {role} {count}")
print(f"requests {requests}")
print(f"snoops {snoops}")
print(f"cycles_after_ready {len(rows) - ready_at}")
if arguments.idle and any(enables.values()):
    errors.append("macros enabled in an idle run: " + ", ".join(f"{role} {count}" for role, count in enables.items() if count))
if not arguments.idle and not any(enables.values()):
    errors.append("no macro enabled in a run with traffic")
for error in errors[:20]:
    print(f"FAIL {error}")
if errors:
    print(f"FAIL {len(errors)} enables without an access")
    sys.exit(1)
print("PASS every SRAM enable has its access")

#!/usr/bin/python3
"""Longest wait of a bank's request read behind snoops, over every snoop pattern.

A bank's snoops move to S1 under the rules of iodc_snoop_if: never two cycles
after another snoop of the bank, and, while the bank's queue head is held off
from its read, runs of snoops within five cycles of each other with a slot of
five cycles after the third snoop of a run. The head reads in the first cycle
in which no snoop of the bank moves, none moved two cycles before, and no
operation that read two cycles before writes. Every snoop is taken to write,
and the operation ahead of the head writes in the head's second cycle. The
bank tells the snoop interface from a register that its head is held, so the
runs count from the head's second cycle, and the search starts from every
pattern of earlier moves.
"""

import argparse
import functools
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", type=int, default=3, help="snoops in a run before the slot")
parser.add_argument("--gap", type=int, default=5, help="most cycles between snoops of one run")
parser.add_argument("--slot", type=int, default=5, help="cycles of the slot, 0 for none")
parser.add_argument("--bound", type=int, default=12, help="the specified bound")
parser.add_argument("--lag", type=int, default=1, help="cycles before the runs count")
parser.add_argument("--horizon", type=int, default=200)
arguments = parser.parse_args()
sys.setrecursionlimit(10000)


def step(state, moved):
    count, age, slot, history = state
    if slot:
        slot -= 1
    if moved:
        if count and age <= arguments.gap - 1:
            if count == arguments.run - 1 and arguments.slot:
                slot = arguments.slot
            count = (count + 1) % arguments.run
        else:
            count = 1
        age = 0
    elif count:
        if age == arguments.gap - 1:
            count = 0
        age += 1
    return count, age, slot, ((history << 1) | moved) & 0xF


def may_move(state):
    count, age, slot, history = state
    return not slot and not (history >> 1) & 1


# states reached from reset
start = (0, 0, 0, 0)
reached = {start}
frontier = [start]
while frontier:
    following = []
    for state in frontier:
        for moved in (0, 1):
            if moved and not may_move(state):
                continue
            after = step(state, moved)
            if after not in reached:
                reached.add(after)
                following.append(after)
    frontier = following


@functools.lru_cache(maxsize=None)
def held(state, cycle):
    """Cycles the head is held off from this cycle, with the snoops chosen to hold it longest."""
    history = state[3]
    longest = 0
    for moved in (0, 1):
        if moved and not may_move(state):
            continue
        blocked = moved or (history >> 1) & 1 or (history >> 3) & 1 or cycle == 1
        if not blocked:
            continue
        if cycle >= arguments.horizon:
            return arguments.horizon
        after = step(state, moved)
        if cycle < arguments.lag:
            after = (0, 0, 0, after[3])
        longest = max(longest, 1 + held(after, cycle + 1))
    return longest


histories = sorted({state[3] for state in reached})
worst = max(held((0, 0, 0, history), 0) for history in histories)
print(f"states {len(reached)}")
if worst >= arguments.horizon:
    print(f"request read held off for {arguments.horizon} cycles or more (bound {arguments.bound})")
else:
    print(f"request read held off at most {worst} cycles (bound {arguments.bound})")
if worst > arguments.bound:
    print("FAIL the request read can wait longer than the bound")
    sys.exit(1)
print("PASS")

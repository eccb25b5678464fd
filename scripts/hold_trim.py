#!/usr/bin/env python3
# ==============================================================
# hold_trim.py   delay cells that every mode and corner can spare
# ==============================================================

"""Picks the hold delay cells that can go from a routed design.

Each measure file holds, for one mode and corner, every delay cell
with its driver, the worst hold slack of the paths through it and
its delay. A chain of cells shares its paths, so the cells of a
chain are taken out, shortest delay first, while every measured
session keeps the margin on the chain's worst path. Chains that
share a path are not seen as such: a path can then lose both, and
the hold passes that follow put back what it needs.
"""

import argparse
import collections
import math
import sys


def read_session(path):
    cells = {}
    for number, line in enumerate(open(path), start=1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
        name, driver, slack, delay = fields
        slack = math.inf if slack in ("INF", "inf") else float(slack)
        cells[name] = (driver, slack, float(delay))
    if not cells:
        sys.exit(f"{path}: no delay cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", nargs="+", help="measure files, one a mode and corner")
    parser.add_argument("--margin", type=float, required=True, help="hold slack kept, ps")
    parser.add_argument("--out", required=True, help="list of cells to remove")
    args = parser.parse_args()

    sessions = [read_session(path) for path in args.sessions]
    names = set(sessions[0])
    for path, cells in zip(args.sessions, sessions):
        if set(cells) != names:
            sys.exit(f"{path}: other delay cells than {args.sessions[0]}")

    # Chains, head first
    driver = {name: sessions[0][name][0] for name in names}
    follower = collections.defaultdict(list)
    for name, source in driver.items():
        if source in names:
            follower[source].append(name)
    chains = []
    for name in sorted(names):
        if driver[name] in names:
            continue
        chain, queue = [], [name]
        while queue:
            cell = queue.pop()
            chain.append(cell)
            queue.extend(follower[cell])
        chains.append(chain)

    removed = []
    for chain in chains:
        budgets = []
        for cells in sessions:
            worst = min(cells[cell][1] for cell in chain)
            budgets.append(worst - args.margin)
        if min(budgets) <= 0:
            continue
        for cell in sorted(chain, key=lambda cell: max(cells[cell][2] for cells in sessions)):
            delays = [cells[cell][2] for cells in sessions]
            if all(budget - delay >= 0 for budget, delay in zip(budgets, delays)):
                budgets = [budget - delay for budget, delay in zip(budgets, delays)]
                removed.append(cell)

    with open(args.out, "w") as handle:
        handle.write("".join(f"{cell}\n" for cell in removed))
    print(f"delay cells {len(names)} in {len(chains)} chains, {len(removed)} to remove "
          f"at a margin of {args.margin} ps")


if __name__ == "__main__":
    main()

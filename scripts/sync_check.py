#!/usr/bin/env python3
# ==============================================================
# sync_check.py   unit check of the synchronizer wrappers
# ==============================================================

import argparse
import os
import re
import sys

import simulation

CHECK = re.compile(r"^SYNC check (\S+) judged (\d+) errors (\d+)$")
PHASES = re.compile(r"^SYNC seed \d+ phases (.+)$")
RELEASES = re.compile(r"^SYNC releases (\d+)$")
# A checker's message follows its own scope, whatever the
# simulator puts before it
ERROR = re.compile(r"(sync_unit_tb\.[\w.\[\]]+?)(?:\.judge)?: "
                   r"((?:output|reset|reset_n|D changed) .+)$")


def sources(arguments):
    cells = os.path.join(simulation.ROOT, "rtl", "cells")
    return [os.path.join(simulation.ROOT, "tb", "cells", "asap7_cells.sv"),
            arguments.data_sync or os.path.join(cells, "tsa_sync.sv"),
            arguments.clock_sync or os.path.join(cells, "tsa_clock_sync.sv"),
            arguments.reset_sync or os.path.join(cells, "tsa_reset_sync.sv"),
            simulation.tb_path("tsa_sync_checks.sv"),
            simulation.tb_path("sync_unit_tb.sv")]


def run(seed, arguments):
    plusargs = [f"+seed={seed}", f"+run_ns={arguments.run_ns}"]
    status, text, seconds = simulation.simulate("rtl", sources(arguments), "sync_unit_tb", plusargs,
                                                arguments.out, f"sync_unit_seed{seed}", timeout_s=600)
    result = {"seed": seed, "status": status, "seconds": seconds, "checks": {}, "phases": "",
              "releases": 0, "errors": {}, "problems": []}
    for line in text.splitlines():
        line = line.strip()
        if match := CHECK.match(line):
            result["checks"][match[1]] = (int(match[2]), int(match[3]))
        elif match := PHASES.match(line):
            result["phases"] = match[1]
        elif match := RELEASES.match(line):
            result["releases"] = int(match[1])
        elif match := ERROR.search(line):
            result["errors"].setdefault(match[1], match[2])

    if status is None:
        result["problems"].append("the simulation timed out")
    elif status != 0:
        result["problems"].append(f"the simulator exited with status {status}")
    if not result["checks"]:
        result["problems"].append("the log has no check counts")
    for name, (judged, errors) in sorted(result["checks"].items()):
        if judged == 0:
            result["problems"].append(f"{name} judged nothing")
        if errors:
            result["problems"].append(f"{name} failed {errors} of {judged} times")
    if result["releases"] == 0:
        result["problems"].append("no release of the reset synchronizer was judged")
    if f"SYNC UNIT PASS seed {seed}" not in text:
        result["problems"].append("the testbench did not report a pass")
    result["passed"] = not result["problems"]
    return result


def main():
    parser = argparse.ArgumentParser(description="synchronizer wrappers against their checkers")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4, 5])
    parser.add_argument("--run-ns", type=float, default=4000.0)
    parser.add_argument("--data-sync", help="copy of tsa_sync.sv to build instead")
    parser.add_argument("--clock-sync", help="copy of tsa_clock_sync.sv to build instead")
    parser.add_argument("--reset-sync", help="copy of tsa_reset_sync.sv to build instead")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    results = [run(seed, arguments) for seed in arguments.seeds]

    names = sorted({name for result in results for name in result["checks"]})
    lines = ["Synchronizer unit check", "=======================", ""]
    for role, path in (("tsa_sync", arguments.data_sync), ("tsa_clock_sync", arguments.clock_sync),
                       ("tsa_reset_sync", arguments.reset_sync)):
        lines.append(f"{role}: {path or 'RTL'}")
    lines.append(f"Run length {arguments.run_ns:.0f} ns per seed")
    lines.append("")
    for result in results:
        lines.append(f"Seed {result['seed']}: phases {result['phases'] or 'not reported'}, "
                     f"{result['releases']} releases, {result['seconds']:.1f} s")
    lines.append("")
    lines.append("Times judged and errors of each check, by seed. The depth and stage checks judge")
    lines.append("every active edge, the assertion check every fall of reset_n outside scan.")
    lines.append("")
    header = f"{'Check':<20}" + "".join(f"{'seed ' + str(result['seed']):>16}" for result in results)
    lines.append(header)
    lines.append("-" * len(header))
    for name in names:
        row = f"{name:<20}"
        for result in results:
            judged, errors = result["checks"].get(name, (0, 0))
            row += f"{f'{judged} / {errors}':>16}"
        lines.append(row)
    lines.append("")
    for result in results:
        verdict = "PASS" if result["passed"] else "FAIL"
        lines.append(f"Seed {result['seed']}: {verdict}")
        for problem in result["problems"]:
            lines.append(f"  {problem}")
        for checker, message in sorted(result["errors"].items()):
            lines.append(f"  first error of {checker}: {message}")
    passed = all(result["passed"] for result in results)
    lines.append("")
    lines.append(f"SYNC CHECK {'PASS' if passed else 'FAIL'}")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "sync_check.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

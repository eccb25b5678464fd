#!/usr/bin/env python3
# ==============================================================
# reset_xcheck.py   unknown control outputs after reset
# ==============================================================

import argparse
import os
import re
import sys

import simulation

SIGNAL = re.compile(r"^XCHECK signal (.+) samples (\d+) unknown (\d+) first (\S+) ns$")
RELEASE = re.compile(r"^XCHECK release (\w+) at (\S+) ns$")
CYCLES = re.compile(r"^XCHECK cycles checked: (.+)$")
RULE = re.compile(r"^XCHECK rule (.+)$")


def run(kind, arguments, folder):
    if kind == "rtl":
        sources = simulation.rtl_sources()
    else:
        sources = simulation.netlist_sources(arguments.netlist, arguments.cell_models, folder)
    sources.append(simulation.tb_path("reset_xcheck_tb.sv"))
    plusargs = [f"+skip_reset={arguments.skip_reset}"] if arguments.skip_reset else []
    status, text, seconds = simulation.simulate(kind, sources, "reset_xcheck_tb", plusargs,
                                                folder, f"reset_xcheck_{kind}")

    result = {"status": status, "seconds": seconds, "signals": {}, "releases": [],
              "rules": [], "cycles": None, "problems": []}
    for line in text.splitlines():
        line = line.strip()
        if match := SIGNAL.match(line):
            result["signals"][match[1]] = (int(match[2]), int(match[3]), float(match[4]))
        elif match := RELEASE.match(line):
            result["releases"].append(f"{match[1]} {float(match[2]):.3f} ns")
        elif match := CYCLES.match(line):
            result["cycles"] = match[1]
        elif match := RULE.match(line):
            result["rules"].append(match[1])
        elif "has no rising edge" in line or "too few cycles" in line:
            result["problems"].append(line)

    if status is None:
        result["problems"].append("the simulation timed out")
    elif status != 0:
        result["problems"].append(f"the simulator exited with status {status}")
    if result["cycles"] is None or not result["signals"]:
        result["problems"].append("the log has no cycle count or no sampled output")
    if "RESET XCHECK PASS" not in text:
        result["problems"].append("the testbench did not report a pass")
    for name, (samples, unknown, first) in sorted(result["signals"].items()):
        if unknown:
            result["problems"].append(f"{name} unknown in {unknown} of {samples} samples, "
                                      f"first at {first:.3f} ns")
    result["passed"] = not result["problems"]
    return result


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the RTL and a netlist")
    parser.add_argument("--designs", nargs="+", choices=["rtl", "netlist"], default=["rtl"])
    parser.add_argument("--netlist")
    parser.add_argument("--cell-models", nargs="*", default=[])
    parser.add_argument("--skip-reset", help="leave this reset unasserted, to see the check fail")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if "netlist" in arguments.designs and not arguments.netlist:
        parser.error("--netlist is needed for the netlist run")

    results = {}
    for kind in arguments.designs:
        results[kind] = run(kind, arguments, arguments.out)

    names = sorted({name for result in results.values() for name in result["signals"]})
    titles = {"rtl": "RTL", "netlist": "Netlist"}
    lines = ["Reset four-state check", "======================", ""]
    for kind, result in results.items():
        source = arguments.netlist if kind == "netlist" else "RTL with the project's cell models"
        lines.append(f"{titles[kind]}: {source}, from X, {result['seconds']:.1f} s")
        lines.append(f"  releases: {', '.join(result['releases']) or 'none seen'}")
        lines.append(f"  cycles checked: {result['cycles'] or 'none'}")
    if arguments.skip_reset:
        lines.append(f"Case: {arguments.skip_reset} is never asserted")
    lines.append("")
    lines.append("Each output is sampled at every falling edge of its clock from the end of its reset.")
    lines.append("")
    header = f"{'Output':<36}" + "".join(f"{titles[kind] + ' samples':>18}{titles[kind] + ' unknown':>18}"
                                         for kind in results)
    lines.append(header)
    lines.append("-" * len(header))
    for name in names:
        row = f"{name:<36}"
        for result in results.values():
            samples, unknown, _ = result["signals"].get(name, (0, 0, -1))
            row += f"{samples:>18}{unknown:>18}"
        lines.append(row)
    lines.append("")
    for rule in next(iter(results.values()))["rules"]:
        lines.append(f"Rule: {rule}.")
    lines.append("")
    for kind, result in results.items():
        verdict = "PASS" if result["passed"] else "FAIL"
        lines.append(f"{titles[kind]}: {verdict}")
        for problem in result["problems"]:
            lines.append(f"  {problem}")
    passed = all(result["passed"] for result in results.values())
    lines.append("")
    lines.append(f"RESET XCHECK {'PASS' if passed else 'FAIL'}")

    report = os.path.join(arguments.out, "reset_xcheck.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

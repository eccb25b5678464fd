#!/usr/bin/env python3
# ==============================================================
# switch_traffic.py   testbench traffic across switches, routed delays
# ==============================================================

import argparse
import os
import re
import sys

import simulation

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

# The slow corner's latest delays and the fast corner's earliest
CORNERS = {"slow": "max", "fast": "min"}

SUMMARY = re.compile(r"^TIMED transmit beats (\d+), frames checked (\d+); feedthrough cycles (\d+); "
                     r"unknown-output cycles (\d+)$")
SWITCH = re.compile(r"^clock switch to (clk_hi|clk_lo): ([0-9.]+) ns from the CONTROL write")
ERROR = re.compile(r"^ERROR ")


def bench_sources():
    return [os.path.join(ROOT, name) for name in simulation.design()["bench"]["files"]]


def judge(status, text, seconds, minimum_switches):
    """Reads one run's log. Returns a dict with the figures and the problems found."""
    lines = [line.strip() for line in text.splitlines()]
    bench_lines = [line for line in lines if line and not line.startswith("- ")]
    summary = None
    switches = {"clk_hi": 0, "clk_lo": 0}
    errors = []
    for line in bench_lines:
        if match := SUMMARY.match(line):
            summary = tuple(int(value) for value in match.groups())
        elif match := SWITCH.match(line):
            switches[match[1]] += 1
        elif ERROR.match(line):
            errors.append(line)

    problems = []
    if status is None:
        problems.append("the simulation timed out")
    elif status != 0:
        problems.append(f"the simulator exited with status {status}")
    # The simulator adds report lines of its own after the verdict
    if bench_lines.count("BENCH PASS") != 1 or "BENCH FAIL" in bench_lines:
        problems.append("the testbench did not end in BENCH PASS")
    if summary is None:
        problems.append("the log has no summary of the timed checks")
    else:
        names = ("transmit beats", "transmit frames checked", "feedthrough cycles checked",
                 "unknown-output cycles checked")
        for name, value in zip(names, summary):
            if value == 0:
                problems.append(f"no {name}")
    for target, count in switches.items():
        if count < minimum_switches:
            problems.append(f"{count} switches to {target}, fewer than {minimum_switches}")
    problems += errors[:10]
    return {"status": status, "seconds": seconds, "summary": summary, "switches": switches,
            "errors": len(errors), "problems": problems, "passed": not problems}


def main():
    parser = argparse.ArgumentParser(description="the testbench across clock switches with routed delays")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf-dir", required=True,
                        help="folder with timed_slow/tsa_slow.sdf and timed_fast/tsa_fast.sdf (cells named RVT)")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "fast"])
    parser.add_argument("--test", default="clock_switch")
    parser.add_argument("--minimum-switches", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--error-limit", type=int, help="end each run at this many testbench errors")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    results = {}
    for corner in arguments.corners:
        sdf = os.path.join(arguments.sdf_dir, f"timed_{corner}", f"tsa_{corner}.sdf")
        if not os.path.isfile(sdf):
            results[corner] = {"status": None, "seconds": 0.0, "summary": None, "switches": {},
                               "errors": 0, "passed": False, "problems": [f"no delays {sdf}"]}
            continue
        folder = os.path.join(arguments.out, corner)
        sources = simulation.netlist_sources(arguments.netlist, arguments.cell_models, folder) + bench_sources()
        fields = {"sdf": os.path.abspath(sdf), "delays": CORNERS[corner], "scope": "tsa_tb.dut"}
        plusargs = [f"+test={arguments.test}", "+period_ns=1"]
        if arguments.error_limit:
            plusargs.append(f"+error_limit={arguments.error_limit}")
        status, text, seconds = simulation.simulate("timed", sources, "tsa_tb", plusargs, folder,
                                                    f"{arguments.test}_{corner}", timeout_s=arguments.timeout,
                                                    fields=fields)
        results[corner] = judge(status, text, seconds, arguments.minimum_switches)

    # Report
    lines = [f"Testbench run {arguments.test} on {os.path.abspath(arguments.netlist)} with routed delays.", ""]
    lines.append(f"{'Corner':8} {'Delays':7} {'Result':7} {'Seconds':>8} {'To lo':>6} {'To hi':>6} "
                 f"{'Tx beats':>9} {'Frames':>7} {'Ft cycles':>10} {'X cycles':>9} {'Errors':>7}")
    for corner, result in results.items():
        summary = result["summary"] or ("-", "-", "-", "-")
        switches = result["switches"]
        lines.append(f"{corner:8} {CORNERS[corner]:7} {'PASS' if result['passed'] else 'FAIL':7} "
                     f"{result['seconds']:8.0f} {switches.get('clk_lo', '-'):>6} {switches.get('clk_hi', '-'):>6} "
                     f"{summary[0]:>9} {summary[1]:>7} {summary[2]:>10} {summary[3]:>9} {result['errors']:>7}")
    lines.append("")
    for corner, result in results.items():
        lines.append(f"{corner}: {'PASS' if result['passed'] else 'FAIL'}")
        for problem in result["problems"]:
            lines.append(f"  {problem}")
    passed = all(result["passed"] for result in results.values())
    lines.append("")
    lines.append(f"Switch traffic: {'PASS' if passed else 'FAIL'}")
    with open(os.path.join(arguments.out, "switch_traffic.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================
# check_clock_pairs.py   clock relations of the flow and mode SDCs
# ==============================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "clock_pairs.tcl")

# Each clock's source oscillator. Clocks of one source are
# synchronous, clocks of different sources asynchronous.
SOURCES = {
    "FLOW":    {"clk_core_hi": "clk_hi", "clk_core_lo": "clk_lo", "clk_core_scan": "scan_clk", "mac_clk": "clk_hi"},
    "FUNC_HI": {"clk_core": "clk_hi", "mac_clk": "clk_hi"},
    "FUNC_LO": {"clk_core": "clk_lo", "mac_clk": "clk_lo"},
    "SHIFT":   {"clk_core": "scan_clk", "mac_clk": "scan_clk"},
}
PORT_CLOCKS = ("clk_hi", "clk_lo", "clk_emu", "pclk", "scan_clk")

# The flow's name for each mode's clock
FLOW_NAMES = {
    "FUNC_HI": {"clk_core": "clk_core_hi", "mac_clk": "mac_clk"},
    "FUNC_LO": {"clk_core": "clk_core_lo", "mac_clk": None},
    "SHIFT":   {"clk_core": "clk_core_scan", "mac_clk": None},
}

# The flow's logically exclusive groups: shift clocks against the
# functional ones
FLOW_SHIFT_CLOCKS = {"scan_clk", "clk_core_scan"}


def run_session(log, env):
    full = dict(os.environ)
    full.update(env)
    with open(log, "w") as out:
        code = subprocess.run(["sta", "-no_init", "-exit", SESSION], stdout=out, stderr=subprocess.STDOUT,
                              env=full, timeout=3600).returncode
    with open(log) as text:
        return code, text.read()


def parse_session(text):
    if not re.search(r"^==== end pairs$", text, re.M):
        raise ValueError("the pair list did not end")
    section = re.search(r"^==== sdc\n(.*?)^==== end sdc", text, re.M | re.S)
    if not section:
        raise ValueError("the constraints were not read to the end")
    messages = [line for line in section.group(1).splitlines() if re.match(r"(Warning|Error)", line)]
    if messages:
        raise ValueError(f"reading the constraints: {messages[0]}")
    pairs = {}
    for match in re.finditer(r"^==== pair (\S+) (\S+) (\d+) (\d+) (\d+) (\d+)$", text, re.M):
        launch, capture = match.group(1), match.group(2)
        pairs[(launch, capture)] = tuple(int(value) for value in match.group(3, 4, 5, 6))
    if not pairs:
        raise ValueError("no clock pairs in the session log")
    return pairs


def relation(counts):
    setup_checks, setup_bounds, hold_checks, hold_bounds = counts
    if not any(counts):
        return "none"
    if setup_checks or hold_checks:
        return "mixed" if setup_bounds or hold_bounds else "synchronous"
    return "asynchronous"


def source_of(sdc, clock):
    return SOURCES[sdc].get(clock, clock)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--constraints", required=True, help="folder with the flow and mode SDCs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="NAME=FILE",
                        help="read FILE in place of the SDC of NAME (FLOW, FUNC_HI, FUNC_LO or SHIFT)")
    parser.add_argument("--names", nargs="+", default=["FLOW", "FUNC_HI", "FUNC_LO", "SHIFT"],
                        help="which of FLOW, FUNC_HI, FUNC_LO and SHIFT to read")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    files = {"FLOW": "tsa_flow.sdc", "FUNC_HI": "tsa_func_hi.sdc", "FUNC_LO": "tsa_func_lo.sdc",
             "SHIFT": "tsa_shift.sdc"}
    files = {name: file for name, file in files.items() if name in args.names}
    chosen = dict(item.split("=", 1) for item in args.sdc)
    faults = []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        for name, file in files.items():
            sdc = chosen.get(name, os.path.join(args.constraints, file))
            env = {"NETLIST": args.netlist, "SDC": sdc, "THREADS": "1"}
            jobs[name] = pool.submit(run_session, os.path.join(args.out, f"pairs_{name}.log"), env)
        for name, job in jobs.items():
            code, text = job.result()
            if code:
                faults.append(f"{name}: session ended with {code}")
                continue
            try:
                results[name] = parse_session(text)
            except ValueError as error:
                faults.append(f"{name}: {error}")

    lines = [f"{'sdc':<8} {'launch':<13} {'capture':<13} {'setup':>6} {'hold':>6}  {'relation':<13} constraint"]
    for name in files:
        if name not in results:
            continue
        for (launch, capture), counts in sorted(results[name].items()):
            kind = relation(counts)
            same = source_of(name, launch) == source_of(name, capture)
            core_pair = name != "FLOW" and "clk_core" in (launch, capture) and \
                {launch, capture} - {"clk_core"} <= set(PORT_CLOCKS) and launch != capture
            if kind == "none" and not core_pair:
                continue
            if kind == "none":
                statement = "no paths"
            elif kind == "synchronous" and same:
                statement = f"common source {source_of(name, launch)}"
            elif kind == "synchronous":
                statement = "none, timed as synchronous"
            elif kind == "asynchronous":
                statement = "set_max_delay -ignore_clock_latency, set_false_path -hold"
            else:
                statement = "clocked checks and bounds together"
            lines.append(f"{name:<8} {launch:<13} {capture:<13} {counts[0] + counts[1]:6d} "
                         f"{counts[2] + counts[3]:6d}  {kind:<13} {statement}")
            if kind == "mixed":
                faults.append(f"{name}: {launch} -> {capture} has clocked checks and bounds together")
            elif kind == "synchronous" and not same:
                faults.append(f"{name}: {launch} -> {capture} joins asynchronous clocks "
                              f"({counts[0]} setup and {counts[2]} hold paths timed as synchronous)")
            elif kind == "asynchronous" and same:
                faults.append(f"{name}: {launch} -> {capture} is bounded inside one clock source")

    # Agreement of each mode with the flow
    flow = results.get("FLOW")
    notes = []
    for name in ("FUNC_HI", "FUNC_LO", "SHIFT"):
        if flow is None or name not in results:
            continue
        for (launch, capture), counts in sorted(results[name].items()):
            kind = relation(counts)
            if kind == "none":
                continue
            mapped = [FLOW_NAMES[name].get(clock, clock) for clock in (launch, capture)]
            if None in mapped:
                faults.append(f"{name}: {launch} -> {capture} has no counterpart in the flow")
                continue
            flow_kind = relation(flow.get(tuple(mapped), (0, 0, 0, 0)))
            if flow_kind == kind:
                continue
            cut = (mapped[0] in FLOW_SHIFT_CLOCKS) != (mapped[1] in FLOW_SHIFT_CLOCKS)
            if flow_kind == "none" and kind == "asynchronous" and cut:
                notes.append(f"{name}: {launch} -> {capture} is bounded in the mode and cut by the flow's "
                             f"exclusive groups of shift and functional clocks")
                continue
            faults.append(f"{name}: {launch} -> {capture} is {kind} in the mode and {flow_kind} "
                          f"in the flow ({mapped[0]} -> {mapped[1]})")

    lines += [f"NOTE {note}" for note in notes]
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("clock pairs: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(os.path.join(args.out, "check_clock_pairs.rpt"), "w") as out:
        out.write(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================
# check_handoff_sdc.py   stand-alone hand-off constraints against the modes
# ==============================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "handoff_timing.tcl")
MODES = ("FUNC_HI", "FUNC_LO", "SHIFT")
SLACK_TOLERANCE_PS = 1.0

# Endpoints that may stay unconstrained, each with its reason. A
# forwarded clock's port is also named by its generated clock.
NAMED_ENDPOINTS = (
    (r"mac_clk", "forwarded clock, the source of the generated clock mac_clk"),
    (r"apb_pprot\[\d+\]", "unread input"),
)

# Anything that ties the copy to this machine or to the budget
# procedure of the sign-off command
MACHINE_PATTERNS = (
    (r"^\s*source\s", "sources a file"),
    (r"(^|[\s{\"'])/[A-Za-z]", "holds an absolute path"),
    (r"at_mean_arrival|mean_clock_arrival", "calls the budget procedure"),
    (r"::clock_tree_built|::env\(", "depends on a session variable"),
)


def run_session(log, env):
    full = dict(os.environ)
    full.update(env)
    full["THREADS"] = "1"
    with open(log, "w") as out:
        code = subprocess.run(["sta", "-no_init", "-exit", SESSION], stdout=out, stderr=subprocess.STDOUT,
                              env=full, timeout=3600).returncode
    with open(log) as text:
        return code, text.read()


def parse_session(text):
    result = {}
    for key in ("setup_wns_ps", "hold_wns_ps"):
        match = re.search(rf"^==== {key} (\S+)$", text, re.M)
        if not match:
            raise ValueError(f"no {key} in the session log")
        result[key] = float(match.group(1))
    section = re.search(r"^==== sdc\n(.*?)^==== end sdc", text, re.M | re.S)
    if not section:
        raise ValueError("the constraints were not read to the end")
    result["sdc_messages"] = [line for line in section.group(1).splitlines()
                              if re.match(r"(Warning|Error)", line)]
    section = re.search(r"^==== check_setup\n(.*?)^==== end check_setup", text, re.M | re.S)
    if not section:
        raise ValueError("no check_setup section in the session log")
    unconstrained = []
    heading = ""
    for line in section.group(1).splitlines():
        if line.startswith("Warning"):
            heading = line
        elif line.strip():
            if "unconstrained endpoint" not in heading:
                raise ValueError(f"check_setup: unexpected report '{heading}': {line.strip()}")
            unconstrained.append(line.strip())
    result["unconstrained"] = unconstrained
    result["clock_sources"] = set(re.findall(r"^==== clock_source (\S+)$", text, re.M))
    for key in ("endpoints_si", "endpoints_lockup_d", "scan_flops", "lockups"):
        match = re.search(rf"^==== {key} (\d+)$", text, re.M)
        if not match:
            raise ValueError(f"no {key} in the session log")
        result[key] = int(match.group(1))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder with the hand-off SDCs, tsa.v and tsa.spef")
    parser.add_argument("--constraints", required=True, help="folder with the mode SDCs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=["slow"])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="read FILE as the hand-off copy of MODE at CORNER")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    chosen = dict(item.split("=", 1) for item in args.sdc)
    netlist = os.path.join(args.handoff, "tsa.v")
    spef = os.path.join(args.handoff, "tsa.spef")
    faults = []
    opens = []
    counts = []
    lines = []
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in args.modes:
            name = f"tsa_{mode.lower()}.sdc"
            for corner in args.corners:
                copy = chosen.get(f"{mode}_{corner}",
                                  os.path.join(args.handoff, f"tsa_{mode.lower()}_{corner}.sdc"))
                try:
                    with open(copy) as text:
                        content = text.read()
                except OSError as error:
                    faults.append(f"{mode} {corner}: {error}")
                    continue
                for pattern, meaning in MACHINE_PATTERNS:
                    for found in re.finditer(pattern, content, re.M):
                        line = content.count("\n", 0, found.start()) + 1
                        faults.append(f"{mode} {corner}: {os.path.basename(copy)} line {line} {meaning}")
                common = {"CORNER": corner, "VIEW": "routed", "NETLIST": netlist, "SPEF": spef}
                jobs[(mode, corner, "mode")] = pool.submit(
                    run_session, os.path.join(args.out, f"mode_{mode}_{corner}.log"),
                    dict(common, SDC=os.path.join(args.constraints, name), CLOCK_TREE_BUILT="1"))
                jobs[(mode, corner, "handoff")] = pool.submit(
                    run_session, os.path.join(args.out, f"handoff_{mode}_{corner}.log"),
                    dict(common, SDC=copy))

    lines.append(f"{'mode':<8} {'corner':<6} {'sdc':<8} {'setup_wns_ps':>12} {'hold_wns_ps':>12} "
                 f"{'unconstrained':>13} {'sdc_warnings':>12}")
    for mode in args.modes:
        for corner in args.corners:
            results = {}
            for kind in ("mode", "handoff"):
                job = jobs.get((mode, corner, kind))
                if job is None:
                    continue
                code, text = job.result()
                if code:
                    faults.append(f"{mode} {corner}: {kind} session ended with {code}")
                    continue
                try:
                    results[kind] = parse_session(text)
                except ValueError as error:
                    faults.append(f"{mode} {corner}: {kind}: {error}")
                    continue
                result = results[kind]
                named = [end for end in result["unconstrained"]
                         if end in result["clock_sources"]
                         or any(re.fullmatch(pattern, end) for pattern, _ in NAMED_ENDPOINTS)]
                result["data_unconstrained"] = [end for end in result["unconstrained"] if end not in named]
                result["named"] = named
                unconstrained = set(result["unconstrained"])
                result["timed_si"] = result["endpoints_si"] - sum(end.endswith("/SI") for end in unconstrained)
                result["timed_lockup_d"] = result["endpoints_lockup_d"] - sum(
                    end.startswith("scan_lockup_") and end.endswith("/D") for end in unconstrained)
                lines.append(f"{mode:<8} {corner:<6} {kind:<8} {result['setup_wns_ps']:12.3f} "
                             f"{result['hold_wns_ps']:12.3f} {len(result['data_unconstrained']):13d} "
                             f"{len(result['sdc_messages']):12d}")
            for kind, result in results.items():
                if kind == "handoff":
                    for message in result["sdc_messages"][:10]:
                        faults.append(f"{mode} {corner}: reading the copy: {message}")
                ends = result["data_unconstrained"]
                for end in ends[:10]:
                    faults.append(f"{mode} {corner}: {kind}: unconstrained endpoint {end}")
                if len(ends) > 10:
                    faults.append(f"{mode} {corner}: {kind}: {len(ends)} unconstrained endpoints in all")
                if result["named"]:
                    opens.append(f"{mode} {corner}: {kind}: unconstrained and named: {' '.join(result['named'])}")
                if mode == "SHIFT":
                    counts.append(f"{mode} {corner}: {kind}: SI pins timed {result['timed_si']} of "
                                  f"{result['endpoints_si']}, scan flops {result['scan_flops']}; "
                                  f"lockup D pins timed {result['timed_lockup_d']}, lockups {result['lockups']}")
                    if result["timed_si"] != result["scan_flops"]:
                        faults.append(f"{mode} {corner}: {kind}: {result['timed_si']} SI pins timed "
                                      f"for {result['scan_flops']} scan flops")
                    if result["timed_lockup_d"] != result["lockups"]:
                        faults.append(f"{mode} {corner}: {kind}: {result['timed_lockup_d']} lockup D pins timed "
                                      f"for {result['lockups']} lockup latches")
            if len(results) == 2:
                for key in ("setup_wns_ps", "hold_wns_ps"):
                    difference = results["handoff"][key] - results["mode"][key]
                    if abs(difference) > SLACK_TOLERANCE_PS:
                        faults.append(f"{mode} {corner}: {key} {results['handoff'][key]:.3f} with the copy, "
                                      f"{results['mode'][key]:.3f} with the mode SDC")

    lines += [f"SCAN {item}" for item in counts]
    lines += [f"NAMED {item}" for item in opens]
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("hand-off constraints: " + ("FAIL" if faults else "PASS")
                 + f" (slack within {SLACK_TOLERANCE_PS:g} ps of the mode SDC)")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(os.path.join(args.out, "check_handoff_sdc.rpt"), "w") as out:
        out.write(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

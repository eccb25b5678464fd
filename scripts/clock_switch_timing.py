#!/usr/bin/env python3
# ==============================================================
# clock_switch_timing.py   core mux pulses and gating, routed delays
# ==============================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import mux_switch
import simulation

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TIMER_SCRIPT = os.path.join(HERE, "clock_switch_timing.tcl")

MODES = ["FUNC_HI", "FUNC_LO"]
CORNERS = ["slow", "fast"]

# The slow corner's latest delays and the fast corner's earliest
# bound the widths the simulation can see.
SIMULATED = [("slow", "max"), ("fast", "min")]

NUMBER = r"(-?[0-9.]+)"
LINES = {
    "clock": re.compile(rf"^clock clk_core period_ps {NUMBER}$"),
    "arrival": re.compile(rf"^arrival (root|mac_clk) rise_min {NUMBER} rise_max {NUMBER} "
                          rf"fall_min {NUMBER} fall_max {NUMBER}$"),
    "duty": re.compile(rf"^duty (root|mac_clk) late_high_ps {NUMBER} late_low_ps {NUMBER} "
                       rf"early_high_ps {NUMBER} early_low_ps {NUMBER}$"),
    "bound": re.compile(rf"^bound root high_ps {NUMBER} low_ps {NUMBER}$"),
    "pulse": re.compile(rf"^pulse mac_clk (high|low) actual_ps {NUMBER} slack_ps {NUMBER}$"),
    "gating": re.compile(rf"^gating (A2|B2) (setup|hold) slack_ps {NUMBER} from (\S+)$"),
}
REQUIRED = (["clock", "bound", "end"]
            + [f"arrival {point}" for point in ("root", "mac_clk")]
            + [f"duty {point}" for point in ("root", "mac_clk")]
            + [f"pulse {sense}" for sense in ("high", "low")]
            + [f"gating {pin} {check}" for pin in ("A2", "B2") for check in ("setup", "hold")])


def run_timer(arguments, mode, corner, extra):
    """Runs one fresh timer session. Returns (status or None on time-out, log path)."""
    template = os.environ.get("TIMER", "").strip()
    if not template:
        raise SystemExit("TIMER is not set; run the check from make")
    environment = dict(os.environ)
    environment.update({
        "FLOW_DIR": os.path.abspath(arguments.flow),
        "MODE": mode,
        "CORNER": corner,
        "MODE_SDC": os.path.join(ROOT, "constraints", f"tsa_{mode.lower()}.sdc"),
        "PULSE_LIMIT_PS": str(arguments.limit_ps),
        "REPORT_PREFIX": os.path.join(os.path.abspath(arguments.out), f"{mode}_{corner}"),
    })
    environment.update(extra)
    name = f"{mode}_{corner}" + ("_sdf" if "SDF_OUT" in extra else "")
    log_path = os.path.join(arguments.out, f"{name}.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(template) + [TIMER_SCRIPT], cwd=ROOT, env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, log_path


def read_results(path):
    """Parses one session's results file into a dict keyed as in REQUIRED."""
    found = {}
    unparsed = []
    if not os.path.isfile(path):
        return found, unparsed
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith(("session ", "#")):
                continue
            if line == "end":
                found["end"] = True
                continue
            for kind, pattern in LINES.items():
                if match := pattern.match(line):
                    groups = match.groups()
                    if kind == "clock":
                        found["clock"] = float(groups[0])
                    elif kind in ("arrival", "duty"):
                        found[f"{kind} {groups[0]}"] = [float(value) for value in groups[1:]]
                    elif kind == "bound":
                        found["bound"] = [float(value) for value in groups]
                    elif kind == "pulse":
                        found[f"pulse {groups[0]}"] = [float(groups[1]), float(groups[2])]
                    else:
                        found[f"gating {groups[0]} {groups[1]}"] = (float(groups[2]), groups[3])
                    break
            else:
                unparsed.append(line)
    return found, unparsed


def judge_session(found, unparsed, status, limit):
    problems = []
    if status is None:
        problems.append("the timer timed out")
    elif status != 0:
        problems.append(f"the timer exited with status {status}")
    problems += [f"unparsed line: {line}" for line in unparsed]
    problems += [f"no {key} in the results" for key in REQUIRED if key not in found]
    if "bound" in found:
        high, low = found["bound"]
        if high < limit:
            problems.append(f"root high pulse of {high:.1f} ps")
        if low < limit:
            problems.append(f"root low pulse of {low:.1f} ps")
    for point in ("root", "mac_clk"):
        if f"duty {point}" in found:
            widths = found[f"duty {point}"]
            if min(widths) < limit:
                problems.append(f"{point} duty-cycle width of {min(widths):.1f} ps")
    for sense in ("high", "low"):
        if f"pulse {sense}" in found:
            actual, slack = found[f"pulse {sense}"]
            if actual < limit or slack < 0:
                problems.append(f"mac_clk {sense} pulse of {actual:.1f} ps")
    for pin in ("A2", "B2"):
        for check in ("setup", "hold"):
            key = f"gating {pin} {check}"
            if key in found and found[key][0] < 0:
                problems.append(f"gating {check} at {pin} fails by {-found[key][0]:.1f} ps")
    return problems


# The netlist copy names RVT cells, so the delays must too
def sdf_for_models(raw, copy):
    pattern = re.compile(r'(\(CELLTYPE "[A-Za-z0-9_]+_ASAP7_75t_)(SL|L)("\))')
    with open(raw) as source, open(copy, "w") as target:
        for line in source:
            target.write(pattern.sub(r"\1R\3", line) if "CELLTYPE" in line else line)
    os.remove(raw)


def simulate_timed(arguments, corner, delays, period_ns, sdf=None):
    folder = os.path.join(arguments.out, f"timed_{corner}")
    os.makedirs(folder, exist_ok=True)
    if sdf is None:
        raw = os.path.join(folder, "tsa_raw.sdf")
        sdf = os.path.join(folder, f"tsa_{corner}.sdf")
        status, log_path = run_timer(arguments, "FUNC_HI", corner, {"SDF_OUT": os.path.abspath(raw)})
        if status != 0 or not os.path.isfile(raw):
            failed = {"status": status, "seconds": 0.0, "rows": [], "traffic": None, "passed": False,
                      "problems": [f"no delays written at the {corner} corner (see {log_path})"]}
            return failed, failed
        sdf_for_models(raw, sdf)

    sources = simulation.netlist_sources(os.path.join(arguments.flow, "6_final.v"), arguments.cell_models, folder)
    sources += [simulation.tb_path("mux_monitor.sv"), simulation.tb_path("mux_switch_tb.sv")]
    fields = {"sdf": os.path.abspath(sdf), "delays": delays, "scope": "mux_switch_tb.dut"}
    status, text, seconds = simulation.simulate("timed", sources, "mux_switch_tb", [], folder,
                                                f"mux_switch_{corner}", fields=fields)
    root = mux_switch.judge(status, text, seconds, period_ns, "MUX", arguments.limit_ps)
    forward = mux_switch.judge(status, text, seconds, period_ns, "MAC", arguments.limit_ps)
    return root, forward


def main():
    parser = argparse.ArgumentParser(description="core clock mux pulses and gating with routed delays")
    parser.add_argument("--flow", required=True, help="routed build with 6_final.v and 6_final.spef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-ps", type=float, default=float(mux_switch.PULSE_LIMIT_PS))
    parser.add_argument("--simulate", action="store_true", help="also simulate with the routed delays")
    parser.add_argument("--cell-models", nargs="*", default=[])
    parser.add_argument("--results", help="judge the timer results in this folder instead of running the timer")
    parser.add_argument("--sdf", help="simulate with these delays (cells named RVT) alone, with no timer run")
    parser.add_argument("--delays", choices=["min", "max"], default="max", help="values taken from --sdf")
    arguments = parser.parse_args()
    if arguments.sdf and not os.path.isfile(arguments.sdf):
        raise SystemExit(f"no delays {arguments.sdf}")
    if arguments.sdf and not arguments.cell_models:
        parser.error("--sdf needs --cell-models")
    if not arguments.results or arguments.sdf:
        for name in ("6_final.v", "6_final.spef"):
            if not os.path.isfile(os.path.join(arguments.flow, name)):
                raise SystemExit(f"no {name} in {arguments.flow}")
    if arguments.simulate and not arguments.cell_models:
        parser.error("--simulate needs --cell-models")
    os.makedirs(arguments.out, exist_ok=True)
    limit = arguments.limit_ps
    period_ns = simulation.clock_period_ns("clk_lo")

    # Timer sessions
    start = time.monotonic()
    sessions = {}
    for mode in MODES if not arguments.sdf else []:
        for corner in CORNERS:
            if arguments.results:
                status = 0
                results = os.path.join(arguments.results, f"{mode}_{corner}_results.txt")
            else:
                results = os.path.join(arguments.out, f"{mode}_{corner}_results.txt")
                if os.path.exists(results):
                    os.remove(results)
                status, _ = run_timer(arguments, mode, corner, {})
            found, unparsed = read_results(results)
            sessions[(mode, corner)] = (found, judge_session(found, unparsed, status, limit))
    timer_seconds = time.monotonic() - start

    # Timed simulation
    simulations = {}
    if arguments.sdf:
        simulations[("given", arguments.delays)] = simulate_timed(arguments, "given", arguments.delays, period_ns,
                                                                  os.path.abspath(arguments.sdf))
    elif arguments.simulate:
        for corner, delays in SIMULATED:
            simulations[(corner, delays)] = simulate_timed(arguments, corner, delays, period_ns)

    def figure(found, key, index, digits=1):
        return f"{found[key][index]:.{digits}f}" if key in found else "-"

    lines = ["Clock switch timing report", "==========================", ""]
    if arguments.sdf:
        lines.append(f"Delays {os.path.abspath(arguments.sdf)} ({arguments.delays}) simulated alone, no timer run.")
    elif arguments.results:
        lines.append(f"Timer results read from {os.path.abspath(arguments.results)}, no timer run.")
    else:
        lines.append(f"Routed build {os.path.abspath(arguments.flow)}: 6_final.v with 6_final.spef, "
                     f"one fresh timer session for each mode and corner ({timer_seconds:.0f} s in all).")
    lines.append(f"Limit: no pulse narrower than {limit:g} ps at the clk_core root "
                 f"(u_clocks.u_core_mux.u_cell/Y) or at mac_clk, and every gating check met.")
    if sessions:
        lines.append("")
        lines.append("The root widths are bounds from the arrivals, the early closing edge against the late "
                     "opening edge with no credit for the common path. The mac_clk widths are the timer's "
                     "minimum pulse width checks. The duty-cycle widths take both edges from the same "
                     "analysis (late or early), and the narrower is given.")
        lines.append("")
        lines.append("Table 1 gives the narrowest high and low pulses in ps.")
        lines.append("")
        header = (f"{'Mode':<8}  {'Corner':<6}  {'Root high':>9}  {'Root low':>8}  {'Root duty':>9}  "
                  f"{'mac_clk high':>12}  {'mac_clk low':>11}  {'mac_clk duty':>12}  Result")
        lines.append(header)
        lines.append("-" * len(header))
        for (mode, corner), (found, problems) in sessions.items():
            duty = {point: (f"{min(found[f'duty {point}']):.1f}" if f"duty {point}" in found else "-")
                    for point in ("root", "mac_clk")}
            lines.append(f"{mode:<8}  {corner:<6}  {figure(found, 'bound', 0):>9}  {figure(found, 'bound', 1):>8}  "
                         f"{duty['root']:>9}  {figure(found, 'pulse high', 0):>12}  {figure(found, 'pulse low', 0):>11}  "
                         f"{duty['mac_clk']:>12}  {'FAIL' if problems else 'PASS'}")
        lines.append("")
        lines.append("Table 2 gives the arrivals in ps, rises from the source's rising edge and falls from "
                     "its falling edge.")
        lines.append("")
        header = (f"{'Mode':<8}  {'Corner':<6}  {'Point':<7}  {'Rise min':>8}  {'Rise max':>8}  "
                  f"{'Fall min':>8}  {'Fall max':>8}")
        lines.append(header)
        lines.append("-" * len(header))
        for (mode, corner), (found, _) in sessions.items():
            for point in ("root", "mac_clk"):
                key = f"arrival {point}"
                lines.append(f"{mode:<8}  {corner:<6}  {point:<7}  "
                             + "  ".join(f"{figure(found, key, index):>8}" for index in range(4)))
        lines.append("")
        lines.append("Table 3 gives the slack in ps of the gating checks at the AO222 enables, each "
                     "against its own source at the cell (A2 with clk_hi at A1, B2 with clk_lo at B1).")
        lines.append("")
        header = f"{'Mode':<8}  {'Corner':<6}  {'Pin':<3}  {'Setup':>7}  {'Hold':>7}  Launched by"
        lines.append(header)
        lines.append("-" * len(header))
        for (mode, corner), (found, _) in sessions.items():
            for pin in ("A2", "B2"):
                setup = found.get(f"gating {pin} setup")
                hold = found.get(f"gating {pin} hold")
                lines.append(f"{mode:<8}  {corner:<6}  {pin:<3}  "
                             f"{f'{setup[0]:.1f}' if setup else '-':>7}  {f'{hold[0]:.1f}' if hold else '-':>7}  "
                             f"{(setup or hold or ('', '-'))[1]}")
        lines.append("")

    if simulations:
        lines.append("Table 4 gives the switch simulation of the routed netlist with the delays written at "
                     "each corner, at the root and at mac_clk.")
        lines.append("")
        header = (f"{'Delays':<9}  {'Point':<7}  {'Direction':<18}  {'Count':>5}  {'High ps':>7}  {'Low ps':>6}  "
                  f"{'Switch ns':>9}  {'clk_lo periods':>14}  Result")
        lines.append(header)
        lines.append("-" * len(header))
        for (corner, delays), results in simulations.items():
            for point, result in zip(("root", "mac_clk"), results):
                for title, count, high, low, worst, misses in result["rows"]:
                    switch = f"{worst:.3f}" if worst is not None else "-"
                    periods = f"{worst / period_ns:.2f}" if worst is not None else "-"
                    lines.append(f"{corner + ' ' + delays:<9}  {point:<7}  {title:<18}  {count:>5}  "
                                 f"{high if high is not None else '-':>7}  {low if low is not None else '-':>6}  "
                                 f"{switch:>9}  {periods:>14}  {'FAIL' if misses else 'PASS'}")
        for (corner, delays), results in simulations.items():
            lines.append(f"Traffic with {corner} {delays} delays: {results[0]['traffic'] or 'none reported'}. "
                         f"Run time {results[0]['seconds']:.1f} s.")
        lines.append("")
    else:
        lines.append("The routed netlist was not simulated (no --simulate).")
        lines.append("")

    passed = True
    for (mode, corner), (_, problems) in sessions.items():
        lines.append(f"{mode} {corner}: {'PASS' if not problems else 'FAIL'}")
        lines += [f"  {problem}" for problem in problems]
        passed = passed and not problems
    for (corner, delays), results in simulations.items():
        for point, result in zip(("root", "mac_clk"), results):
            lines.append(f"Simulation {corner} {delays} {point}: {'PASS' if result['passed'] else 'FAIL'}")
            lines += [f"  {problem}" for problem in result["problems"]]
            passed = passed and result["passed"]
    lines.append("")
    lines.append(f"CLOCK SWITCH TIMING {'PASS' if passed else 'FAIL'}")

    with open(os.path.join(arguments.out, "clock_switch_timing.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

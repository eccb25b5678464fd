#!/usr/bin/env python3
# ==============================================================
# mux_switch.py   clock mux switch report, both directions
# ==============================================================

import argparse
import os
import re
import sys

import simulation

# Limits of the interface specification, Section 7.2
PULSE_LIMIT_PS = 450
SWITCH_LIMIT_PERIODS = 8

# Monitor lines, by the monitor's name
SWITCH = r"^{} SWITCH (\d+) (hi_to_lo|lo_to_hi) select (\S+) ns first_edge (?:(\S+) ns|none) high_ps (-?\d+) low_ps (-?\d+)$"
STEADY = r"^{} STEADY pulses (\d+) high_ps (-?\d+) low_ps (-?\d+)$"
EDGES = r"^{} EDGES unattributed (\d+) unknown (\d+) overflow (\d+)$"
TRAFFIC = re.compile(r"^MUX TRAFFIC (.+)$")
ERRORS = re.compile(r"^MUX ERRORS (\d+)$")

DIRECTIONS = [("hi_to_lo", "clk_hi -> clk_lo"), ("lo_to_hi", "clk_lo -> clk_hi")]


def run(kind, arguments, period_ns):
    folder = arguments.out
    if kind == "case":
        sources = [simulation.tb_path("mux_monitor.sv"), simulation.tb_path("mux_case_tb.sv")]
        status, text, seconds = simulation.simulate("rtl", sources, "mux_case_tb",
                                                    [f"+case={os.path.abspath(arguments.case)}"],
                                                    folder, "mux_case")
    else:
        if kind == "rtl":
            sources = simulation.rtl_sources()
        else:
            sources = simulation.netlist_sources(arguments.netlist, arguments.cell_models, folder)
        sources += [simulation.tb_path("mux_monitor.sv"), simulation.tb_path("mux_switch_tb.sv")]
        status, text, seconds = simulation.simulate(kind, sources, "mux_switch_tb", [],
                                                    folder, f"mux_switch_{kind}")
    return judge(status, text, seconds, period_ns)


def judge(status, text, seconds, period_ns, monitor="MUX", limit_ps=PULSE_LIMIT_PS):
    """Reads one monitor's lines from a simulation log and applies the limits."""
    switch_line = re.compile(SWITCH.format(monitor))
    steady_line = re.compile(STEADY.format(monitor))
    edges_line = re.compile(EDGES.format(monitor))
    switches = []
    steady = edges = traffic = errors = None
    for line in text.splitlines():
        line = line.strip()
        if match := switch_line.match(line):
            select = float(match[3])
            first = float(match[4]) if match[4] else None
            switches.append((match[2], select, first, int(match[5]), int(match[6])))
        elif match := steady_line.match(line):
            steady = (int(match[1]), int(match[2]), int(match[3]))
        elif match := edges_line.match(line):
            edges = tuple(int(value) for value in match.groups())
        elif match := TRAFFIC.match(line):
            traffic = match[1]
        elif match := ERRORS.match(line):
            errors = int(match[1])

    problems = []
    if status is None:
        problems.append("the simulation timed out")
    elif status != 0:
        problems.append(f"the simulator exited with status {status}")
    if steady is None or edges is None or errors is None:
        problems.append("the log has no monitor report")
    if edges:
        unattributed, unknown, overflow = edges
        if unattributed:
            problems.append(f"{unattributed} rising edges at the root without a source edge")
        if unknown:
            problems.append(f"{unknown} unknown values at the root or the select")
        if overflow:
            problems.append(f"{overflow} switches beyond the monitor's table")
    if errors:
        problems.append(f"{errors} testbench errors (APB or status)")

    rows = []
    for direction, title in DIRECTIONS:
        taken = [switch for switch in switches if switch[0] == direction]
        misses = []
        if not taken:
            misses.append("no switch")
            rows.append((title, 0, None, None, None, misses))
            problems.append(f"{title}: no switch")
            continue
        highs = [switch[3] for switch in taken]
        lows = [switch[4] for switch in taken]
        times = [switch[2] - switch[1] for switch in taken if switch[2] is not None]
        if len(times) < len(taken):
            misses.append(f"{len(taken) - len(times)} switches without an edge of the new clock")
        high = min(highs)
        low = min(lows)
        if min(highs) < 0 or min(lows) < 0:
            misses.append("a switch without a pulse")
        if 0 <= high < limit_ps:
            misses.append(f"high pulse of {high} ps")
        if 0 <= low < limit_ps:
            misses.append(f"low pulse of {low} ps")
        worst = max(times) if times else None
        if worst is not None and worst / period_ns > SWITCH_LIMIT_PERIODS:
            misses.append(f"switch of {worst:.3f} ns ({worst / period_ns:.2f} clk_lo periods)")
        rows.append((title, len(taken), high, low, worst, misses))
        problems += [f"{title}: {miss}" for miss in misses]

    if steady:
        _, high, low = steady
        misses = []
        if 0 <= high < limit_ps:
            misses.append(f"high pulse of {high} ps")
        if 0 <= low < limit_ps:
            misses.append(f"low pulse of {low} ps")
        rows.append(("between switches", steady[0], high, low, None, misses))
        problems += [f"between switches: {miss}" for miss in misses]

    return {"status": status, "seconds": seconds, "rows": rows, "traffic": traffic,
            "problems": problems, "passed": not problems}


def main():
    parser = argparse.ArgumentParser(description="clock mux switch report")
    parser.add_argument("--designs", nargs="+", choices=["rtl", "netlist"], default=["rtl"])
    parser.add_argument("--netlist")
    parser.add_argument("--cell-models", nargs="*", default=[])
    parser.add_argument("--case", help="drive the monitor from a case file instead of the design")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if "netlist" in arguments.designs and not arguments.netlist and not arguments.case:
        parser.error("--netlist is needed for the netlist run")

    period_ns = simulation.clock_period_ns("clk_lo")
    kinds = ["case"] if arguments.case else arguments.designs
    titles = {"rtl": "RTL", "netlist": "Netlist", "case": "Case"}
    results = {kind: run(kind, arguments, period_ns) for kind in kinds}

    lines = ["Clock mux switch report", "=======================", ""]
    lines.append("Pulses are measured at the clk_core root, output Y of u_clocks.u_core_mux.u_cell. "
                 "The switch time runs from the select's change at the mux, the output of "
                 "u_clocks.u_gfm_select, to the first rising edge of the new clock at the root.")
    lines.append(f"Limits: no pulse narrower than {PULSE_LIMIT_PS} ps, and a switch within "
                 f"{SWITCH_LIMIT_PERIODS} clk_lo periods ({SWITCH_LIMIT_PERIODS * period_ns:.1f} ns).")
    lines.append("")
    for kind, result in results.items():
        if kind == "rtl":
            source = "RTL with the project's models of the kit cells"
        elif kind == "netlist":
            source = (f"netlist {arguments.netlist} with the kit's cell models, zero delay, so cell "
                      f"delays and duty-cycle distortion are not in the widths")
        else:
            source = f"monitor driven from {arguments.case}"
        lines.append(f"{titles[kind]}: {source}. Traffic: {result['traffic'] or 'none reported'}. "
                     f"Run time {result['seconds']:.1f} s.")
    lines.append("")
    lines.append("Table 1 gives the narrowest pulses and the longest switch of each direction.")
    lines.append("")
    header = (f"{'Design':<8}  {'Direction':<18}  {'Count':>5}  {'High ps':>7}  {'Low ps':>6}  "
              f"{'Switch ns':>9}  {'clk_lo periods':>14}  Result")
    lines.append(header)
    lines.append("-" * len(header))
    for kind, result in results.items():
        for title, count, high, low, worst, misses in result["rows"]:
            switch = f"{worst:.3f}" if worst is not None else "-"
            periods = f"{worst / period_ns:.2f}" if worst is not None else "-"
            lines.append(f"{titles[kind]:<8}  {title:<18}  {count:>5}  "
                         f"{high if high is not None else '-':>7}  {low if low is not None else '-':>6}  "
                         f"{switch:>9}  {periods:>14}  {'FAIL' if misses else 'PASS'}")
    lines.append("")
    for kind, result in results.items():
        lines.append(f"{titles[kind]}: {'PASS' if result['passed'] else 'FAIL'}")
        for problem in result["problems"]:
            lines.append(f"  {problem}")
    passed = all(result["passed"] for result in results.values())
    lines.append("")
    lines.append(f"MUX SWITCH {'PASS' if passed else 'FAIL'}")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "clock_switch.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

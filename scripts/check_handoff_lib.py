#!/usr/bin/env python3
# ==============================================================
# check_handoff_lib.py   hand-off timing models against routed timing
# ==============================================================

import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "handoff_timing.tcl")

MODES = ("FUNC_HI", "FUNC_LO", "SHIFT")
CORNERS = ("slow", "fast")

# The clock at the block's pin that times each probe's registers
PROBE_CLOCKS = {
    "FUNC_HI": {"dma": "clk_hi", "mac": "clk_hi"},
    "FUNC_LO": {"dma": "clk_hi", "mac": "clk_lo"},
    "SHIFT":   {"dma": "scan_clk", "mac": "scan_clk"},
}
PROBES = (
    ("setup", "dma_in_data[0]", "dma"),
    ("hold", "dma_in_data[0]", "dma"),
    ("output_max", "dma_out_data[0]", "dma"),
    ("output_min", "dma_out_data[0]", "dma"),
    ("setup", "mac_rx_tdata[0]", "mac"),
    ("output_max", "mac_tx_tdata[0]", "mac"),
)

# apb_pprot is accepted and ignored, so it drives nothing and has
# no arc in any mode.
UNLOADED = ("apb_pprot[*]",)


# ==============================================================
# Liberty content
# ==============================================================

def read_liberty(path):
    """Pins of the one cell: direction, clock flag and (related pin,
    timing type) of each timing group."""
    pins = {}
    stack = []
    timing = {}
    with open(path) as text:
        content = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.S)
    for line in content.splitlines():
        line = line.strip()
        match = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        if match:
            stack.append(match.groups())
            if match.group(1) == "pin" and any(kind == "cell" for kind, _ in stack):
                pins[match.group(2)] = {"direction": None, "clock": False, "arcs": []}
            elif match.group(1) == "timing":
                timing = {"related": None, "type": None}
            continue
        if line.startswith("}"):
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "timing":
                pin = next(name for group, name in reversed(stack) if group == "pin")
                pins[pin]["arcs"].append((timing["related"], timing["type"]))
            continue
        pin = next((name for group, name in reversed(stack) if group == "pin"), None)
        if pin is None:
            continue
        match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if not match:
            continue
        key, value = match.groups()
        if stack[-1][0] == "pin" and key == "direction":
            pins[pin]["direction"] = value
        elif stack[-1][0] == "pin" and key == "clock":
            pins[pin]["clock"] = value == "true"
        elif stack[-1][0] == "timing" and key == "related_pin":
            timing["related"] = value
        elif stack[-1][0] == "timing" and key == "timing_type":
            timing["type"] = value
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return pins


def port_variables(sdc_text):
    """Variables set to port lists, as name -> patterns."""
    found = {}
    for name, body in re.findall(r"set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", sdc_text):
        found[name] = body.split()
    return found


def check_content(pins, sdc_text, lef_pins, mode):
    faults = []
    variables = port_variables(sdc_text)

    def matches(name, patterns):
        return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)

    case_ports = re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", sdc_text)
    hold_false = []
    for name in re.findall(r"set_false_path\s+-hold\s+-from\s+\$(\w+)", sdc_text):
        hold_false += variables.get(name, [])
    clock_ports = re.findall(r"create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]", sdc_text)

    if set(pins) != set(lef_pins):
        missing = sorted(set(lef_pins) - set(pins))[:5]
        extra = sorted(set(pins) - set(lef_pins))[:5]
        faults.append(f"pins differ from the LEF: missing {missing}, extra {extra}")

    for port in clock_ports:
        if port not in pins or not pins[port]["clock"]:
            faults.append(f"clock port {port} is not a clock pin")

    related = {arc[0] for pin in pins.values() for arc in pin["arcs"] if not pin["clock"]}
    for name in sorted(related):
        if name not in pins or not pins[name]["clock"]:
            faults.append(f"arcs relate to {name}, which is no clock pin")
            continue
        types = {arc[1] for arc in pins[name]["arcs"]}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if kind not in types:
                faults.append(f"clock pin {name} has no {kind} (insertion delay)")

    counts = {"setup": 0, "hold": 0, "output": 0}
    for name, pin in sorted(pins.items()):
        types = {arc[1] for arc in pin["arcs"]}
        if pin["clock"]:
            continue
        if matches(name, UNLOADED) or matches(name, case_ports):
            continue
        if pin["direction"] == "input":
            if any(kind.startswith("setup") for kind in types):
                counts["setup"] += 1
            else:
                faults.append(f"input {name} has no setup arc")
            if any(kind.startswith("hold") for kind in types):
                counts["hold"] += 1
            elif not matches(name, hold_false):
                faults.append(f"input {name} has no hold arc and no hold false path")
        elif pin["direction"] == "output":
            if types & {"rising_edge", "falling_edge", "combinational"}:
                counts["output"] += 1
            else:
                faults.append(f"output {name} has no arc")
        else:
            faults.append(f"pin {name} has direction {pin['direction']}")
    return faults, counts, sorted(related)


def check_case_note(path, sdc_text, mode):
    with open(path) as text:
        head = text.read(4000)
    faults = []
    if f"Mode {mode}" not in head:
        faults.append("the mode is not stated in the model's header")
    if "no OCV derate" not in head:
        faults.append("the model's comment does not state the missing derate")
    for value, target in re.findall(r"set_case_analysis\s+(\S+)\s+\[get_\w+\s+\{?([^}\]]+)\}?\]", sdc_text):
        leaf = target.split("/")[-1].strip()
        if not re.search(rf"set_case_analysis {value} \[get_\w+ \{{?[^}}\]]*{re.escape(leaf)}\}}?\]", head):
            faults.append(f"case value {value} on {target.strip()} is not stated in the model")
    for value in re.findall(r"set_case_analysis\s+(\S+)\s+\$scan_enables", sdc_text):
        if not re.search(rf"set_case_analysis {value} on the SE pins of \d+ scan flops", head):
            faults.append(f"case value {value} on the scan flops' SE pins is not stated in the model")
    return faults


# ==============================================================
# Timing sessions
# ==============================================================

def run_session(log, env):
    full = dict(os.environ)
    full.update(env)
    full["THREADS"] = "1"
    with open(log, "w") as out:
        code = subprocess.run(["sta", "-no_init", "-exit", SESSION], stdout=out, stderr=subprocess.STDOUT,
                              env=full, timeout=3600).returncode
    with open(log) as text:
        return code, text.read()


def parse_probes(log_text):
    """Figures in ps from each probe's full path report."""
    figures = {}
    for kind, port, body in re.findall(r"^==== probe (\S+) (\S+)\n(.*?)^==== end probe", log_text, re.M | re.S):
        if "No paths found" in body:
            raise ValueError(f"{kind} {port}: no path")
        edges, values = [], {}
        for line in body.splitlines():
            tokens = line.split()
            numbers = []
            while tokens and re.fullmatch(r"-?\d+\.\d+", tokens[0]):
                numbers.append(float(tokens.pop(0)))
            if tokens and tokens[0] in ("v", "^"):
                tokens.pop(0)
            text = " ".join(tokens)
            if not numbers:
                continue
            if re.fullmatch(r"clock \S+ \((rise|fall) edge\)", text):
                edges.append(numbers[-1])
            for name in ("input external delay", "data arrival time", "data required time", "clock uncertainty"):
                if text == name and name not in values:
                    values[name] = numbers
        try:
            arrival = values["data arrival time"][-1]
            if kind in ("setup", "hold"):
                start = values["input external delay"][-1]
                required = values["data required time"][-1]
                uncertainty = values["clock uncertainty"][0] if "clock uncertainty" in values else 0.0
                window = required - edges[1] - uncertainty
                figure = (arrival - start) - window if kind == "setup" else window - (arrival - start)
            else:
                figure = arrival - edges[0]
        except (KeyError, IndexError) as missing:
            raise ValueError(f"{kind} {port}: report line {missing} not found")
        figures[(kind, port)] = figure
    return figures


def wrapper_files(pins, sdc_text, mode, corner, folder):
    """A top that holds the block as one cell, and its constraints:
    the mode's port clocks, drivers and loads, and zero port delays
    on the probes."""
    buses = {}
    singles = []
    for name, pin in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), [pin["direction"], []])[1].append(int(match.group(2)))
        else:
            singles.append((name, pin["direction"]))
    lines = ["module tsa_wrapper ("]
    names = sorted(list(buses) + [name for name, _ in singles])
    lines.append("    " + ",\n    ".join(names))
    lines.append(");")
    for name, (direction, bits) in sorted(buses.items()):
        lines.append(f"  {direction} [{max(bits)}:{min(bits)}] {name};")
    for name, direction in sorted(singles):
        lines.append(f"  {direction} {name};")
    lines.append("  tsa u_tsa (")
    lines.append("    " + ",\n    ".join(f".{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    netlist = os.path.join(folder, f"tsa_wrapper_{mode}_{corner}.v")
    with open(netlist, "w") as out:
        out.write("// Generated by scripts/check_handoff_lib.py: the block as one cell\n")
        out.write("\n".join(lines) + "\n")

    section = re.search(r"^# Drivers and loads\n# =+\n(.*?)^# =+\n# Port delays", sdc_text, re.M | re.S)
    if not section:
        raise ValueError("no 'Drivers and loads' section in the constraints")
    sdc = ["# Generated by scripts/check_handoff_lib.py for the model's wrapper"]
    sdc += re.findall(r"^create_clock .*$", sdc_text, re.M)
    sdc.append(section.group(1))
    # With ideal clocks the timer takes the model's insertion delay
    # back off its arcs, so the clocks are propagated, as at the chip
    # after its own tree.
    sdc.append("set_propagated_clock [all_clocks]")
    for kind, port, group in PROBES:
        clock = PROBE_CLOCKS[mode][group]
        command = "set_input_delay" if kind in ("setup", "hold") else "set_output_delay"
        line = f"{command} 0 -clock {clock} [get_ports {{{port}}}]"
        if line not in sdc:
            sdc.append(line)
    constraints = os.path.join(folder, f"tsa_wrapper_{mode}_{corner}.sdc")
    with open(constraints, "w") as out:
        out.write("\n".join(sdc) + "\n")
    return netlist, constraints


def sdc_warnings(log_text):
    section = re.search(r"^==== sdc\n(.*?)^==== end sdc", log_text, re.M | re.S)
    if not section:
        return ["the constraints were not read to the end"]
    return [line for line in section.group(1).splitlines() if re.match(r"(Warning|Error)", line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lef_pins = []
    with open(args.lef) as lef:
        for line in lef:
            match = re.match(r"\s*PIN (\S+)", line)
            if match and match.group(1) not in ("VDD", "VSS"):
                lef_pins.append(match.group(1))

    faults = []
    report = []
    jobs = {}
    netlist = os.path.join(args.handoff, "tsa.v")
    spef = os.path.join(args.handoff, "tsa.spef")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in args.modes:
            for corner in args.corners:
                sdc = os.path.join(args.handoff, f"tsa_{mode.lower()}_{corner}.sdc")
                with open(sdc) as text:
                    sdc_text = text.read()
                model = os.path.join(args.handoff, f"tsa_{mode}_{corner}.lib")
                name = f"{mode}_{corner}"
                try:
                    pins = read_liberty(model)
                except (OSError, ValueError) as error:
                    faults.append(f"{name}: {error}")
                    continue
                found, counts, clocks = check_content(pins, sdc_text, lef_pins, mode)
                found += check_case_note(model, sdc_text, mode)
                faults += [f"{name}: {fault}" for fault in found]
                report.append(f"{name:<14} {counts['setup']:5d} inputs with setup, {counts['hold']:5d} with hold, "
                              f"{counts['output']:5d} outputs with arcs, clocks {' '.join(clocks)}")
                wrapper, wrapper_sdc = wrapper_files(pins, sdc_text, mode, corner, args.out)
                probes = " ".join(f"{kind} {port} {PROBE_CLOCKS[mode][group]}" for kind, port, group in PROBES)
                common = {"CORNER": corner, "PROBES": probes}
                jobs[(mode, corner, "routed")] = pool.submit(
                    run_session, os.path.join(args.out, f"routed_{name}.log"),
                    dict(common, VIEW="routed", NETLIST=netlist, SPEF=spef, SDC=sdc))
                jobs[(mode, corner, "model")] = pool.submit(
                    run_session, os.path.join(args.out, f"model_{name}.log"),
                    dict(common, VIEW="model", MODEL=model, NETLIST=wrapper, SDC=wrapper_sdc))

    table = [f"{'model':<14} {'figure':<28} {'model_ps':>9} {'routed_ps':>9} {'diff_ps':>8}"]
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            figures = {}
            for view in ("routed", "model"):
                job = jobs.get((mode, corner, view))
                if job is None:
                    continue
                code, text = job.result()
                if code:
                    faults.append(f"{name}: {view} session ended with {code}")
                    continue
                faults += [f"{name}: {view} constraints: {line}" for line in sdc_warnings(text)[:5]]
                try:
                    figures[view] = parse_probes(text)
                except ValueError as error:
                    faults.append(f"{name}: {view}: {error}")
            if len(figures) != 2:
                continue
            for kind, port, _ in PROBES:
                key = (kind, port)
                if key not in figures["model"] or key not in figures["routed"]:
                    faults.append(f"{name}: no {kind} figure for {port}")
                    continue
                model, routed = figures["model"][key], figures["routed"][key]
                difference = model - routed
                table.append(f"{name:<14} {kind + ' ' + port:<28} {model:9.1f} {routed:9.1f} {difference:8.1f}")
                if abs(difference) > args.tolerance:
                    faults.append(f"{name}: {kind} {port} model {model:.1f} ps, routed {routed:.1f} ps")

    lines = report + [""] + table + [""] + [f"FAIL {fault}" for fault in faults]
    lines.append("timing models: " + ("FAIL" if faults else "PASS") + f" (tolerance {args.tolerance:g} ps)")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(os.path.join(args.out, "check_handoff_lib.rpt"), "w") as out:
        out.write(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

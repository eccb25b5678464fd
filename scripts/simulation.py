# ==============================================================
# simulation.py   shared steps of the simulation checks
# ==============================================================

import json
import os
import re
import shlex
import subprocess
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

# The command templates come from the Makefile. Each holds {sources}
# (a file list), {top} and {args} (plusargs), and the timed one
# also {sdf}, {delays} (min or max) and {scope}.
COMMANDS = {"rtl": "SIMULATE_RTL", "netlist": "SIMULATE_NETLIST", "timed": "SIMULATE_TIMED"}


def design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


def clock_period_ns(port):
    for clock in design()["clocks"]:
        if clock["port"] == port:
            return float(clock["period_ns"])
    raise SystemExit(f"no clock {port} in design.json")


def macro_models():
    folder = os.path.join(ROOT, "models")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".v"))


def rtl_sources():
    cells = [os.path.join(ROOT, "tb", "cells", "asap7_cells.sv")]
    files = [os.path.join(ROOT, name) for name in design()["files"]]
    return cells + macro_models() + files


# The kit ships behavioural models for its RVT cells only. The other
# thresholds have the same function, so the copy names RVT cells.
def netlist_sources(netlist, cell_models, folder):
    if not os.path.isfile(netlist):
        raise SystemExit(f"no netlist {netlist}")
    for model in cell_models:
        if not os.path.isfile(model):
            raise SystemExit(f"no cell model {model}")
    with open(netlist) as handle:
        text = handle.read()
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, "netlist_rvt.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return [os.path.abspath(model) for model in cell_models] + macro_models() + [copy]


def simulate(kind, sources, top, args, folder, name, timeout_s=1800, fields=None):
    """Runs one simulation. Returns (exit status or None on time-out, log text, seconds)."""
    variable = COMMANDS[kind]
    template = os.environ.get(variable, "").strip()
    if not template:
        raise SystemExit(f"{variable} is not set; run the check from make")
    os.makedirs(folder, exist_ok=True)
    source_list = os.path.join(folder, f"{name}.f")
    with open(source_list, "w") as handle:
        for source in sources:
            handle.write(os.path.abspath(source) + "\n")
    command = template.format(sources=source_list, top=top, args=" ".join(args), **(fields or {}))
    log_path = os.path.join(folder, f"{name}.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(f"# {command}\n")
        log.flush()
        try:
            status = subprocess.run(shlex.split(command), cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout_s).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    if status is None:
        text += f"\ntime-out after {timeout_s} s\n"
    return status, text, seconds


def tb_path(name):
    return os.path.join(ROOT, "tb", name)

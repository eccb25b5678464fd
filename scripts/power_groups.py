#!/usr/bin/env python3
# ==============================================================
# power_groups.py   sign-off power split by cell group
# ==============================================================

"""Splits the power of sign-off's last run by group of cells.

Sign-off writes the power of each instance of the final netlist on its
workload (power/instances.tsv) and the stated power of each macro,
less the leakage its view charges, on top. The groups follow the
kinds of cell_kinds.py, by instance name and master.
"""

import argparse
import collections
import json
import re
import sys
import tomllib

# Instance names that the flow gives the cells it adds
ADDED = (
    ("hold buffers", r"hold\d"),
    ("repair buffers and clones", r"(rebuffer|clone_|load_slew|split|wire)\d*"),
    ("port buffers", r"(input|output)\d"),
    ("clock tree buffers", r"(clkbuf_|macro_clock_tap_|clk_\w+_entry_buffer|mac_clk_driver)"),
    ("scan shift and output buffers", r"(shift_pad_|scan_out_buffer_)"),
    ("scan enable tree buffers", r"scan_enable_(leaf|branch)_\d"),
)
MACROS = ("fakeram", "fakeregfile")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

GROUPS = (
    ("clock tree", ("clock tree buffers", "clock gates")),
    ("registers", ("flip-flops", "scan lockup latches")),
    ("macros", ("macros",)),
    ("logic", ("inverters and logic", "hold buffers", "repair buffers and clones", "port buffers",
               "scan shift and output buffers", "scan enable tree buffers")),
)


def kind_of(name, master):
    if master.startswith(MACROS):
        return "macros"
    if master.startswith(PHYSICAL):
        return "physical"
    if name.startswith("scan_lockup_"):
        return "scan lockup latches"
    if master.startswith(("SDFH", "DFF")):
        return "flip-flops"
    if master.startswith("ICG"):
        return "clock gates"
    for label, pattern in ADDED:
        if re.match(pattern, name):
            return label
    return "inverters and logic"


def read_instances(path):
    power = collections.defaultdict(float)
    counts = collections.Counter()
    masters = collections.Counter()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: unexpected header {header}")
        total = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
            name, master = fields[0], fields[1]
            kind = kind_of(name, master)
            power[kind] += float(fields[total])
            counts[kind] += 1
            if kind == "macros":
                masters[master] += 1
    return power, counts, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the run")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    power, counts, masters = read_instances(f"{args.signoff}/power/instances.tsv")
    figures = json.load(open(f"{args.signoff}/report.json"))["figures"]
    if "power_mw" not in figures:
        sys.exit("report.json has no power_mw figure")

    # Stated macro power on top of what the views charge
    stated = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
    for master, count in masters.items():
        if master not in stated:
            sys.exit(f"no stated power for macro {master}")
        power["macros"] += count * stated[master] / 1000.0

    total_mw = 1000.0 * sum(value for kind, value in power.items() if kind != "physical")
    if abs(total_mw - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        sys.exit(f"groups add up to {total_mw:.3f} mW, sign-off's power_mw is {figures['power_mw']:.3f}")

    width = 32
    print(f"power by group{(' of ' + args.label) if args.label else ''}, mW")
    for group, kinds in GROUPS:
        value = 1000.0 * sum(power[kind] for kind in kinds)
        print(f"{group:<{width}} {value:9.3f} {100.0 * value / total_mw:6.1f}%")
        for kind in kinds:
            if len(kinds) > 1:
                print(f"  {kind:<{width - 2}} {1000.0 * power[kind]:9.3f}  cells {counts[kind]:6d}")
    print(f"{'total':<{width}} {total_mw:9.3f}")
    print(f"{'sign-off power_mw':<{width}} {figures['power_mw']:9.3f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================
# cell_kinds.py   placed standard cells counted by kind
# ==============================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
MACROS = ("fakeram", "fakeregfile")

# Kinds by the instance name that the flow gives each cell it adds,
# in order of precedence
ADDED = (
    ("hold buffers", r"hold\d"),
    ("repair buffers and clones", r"(rebuffer|clone_|load_slew|split|wire)\d*"),
    ("port buffers", r"(input|output)\d"),
    ("clock tree buffers", r"(clkbuf_|macro_clock_tap_|clk_\w+_entry_buffer|mac_clk_driver)"),
    ("scan shift and output buffers", r"(shift_pad_|scan_out_buffer_)"),
    ("scan enable tree buffers", r"scan_enable_(leaf|branch)_\d"),
)


def count(path):
    text = open(path).read()
    cells = []
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        cells.append((master, name, pins))
        for pin in OUTPUTS:
            if pin in pins:
                driver[pins[pin]] = pin
    kinds = collections.Counter()
    for master, name, pins in cells:
        if master.startswith(PHYSICAL) or master.startswith(MACROS):
            continue
        kinds["standard cells"] += 1
        kind = next((label for label, pattern in ADDED if re.match(pattern, name)), None)
        if name.startswith("scan_lockup_"):
            kinds["scan lockup latches"] += 1
        elif master.startswith(("SDFH", "DFF")):
            kinds["flip-flops"] += 1
        elif master.startswith("ICG"):
            kinds["clock gates"] += 1
        elif kind:
            kinds[kind] += 1
        elif master.startswith("INV") and driver.get(pins.get("A")) == "QN":
            kinds["inverters on a register output"] += 1
        elif master.startswith("INV"):
            kinds["other inverters"] += 1
        else:
            kinds["other logic"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", metavar="NAME=NETLIST")
    args = parser.parse_args()
    columns = []
    for item in args.netlists:
        name, path = item.split("=", 1)
        columns.append((name, count(path)))
    labels = ["standard cells", "flip-flops", "scan lockup latches", "clock gates",
              "inverters on a register output", "other inverters"] + [label for label, _ in ADDED] + ["other logic"]
    width = max(len(label) for label in labels)
    print(f"{'kind':<{width}} " + " ".join(f"{name:>12}" for name, _ in columns))
    for label in labels:
        print(f"{label:<{width}} " + " ".join(f"{kinds[label]:12d}" for _, kinds in columns))
    for name, kinds in columns:
        parts = sum(kinds[label] for label in labels[1:])
        if parts != kinds["standard cells"]:
            sys.exit(f"{name}: the kinds add up to {parts}, not {kinds['standard cells']}")


if __name__ == "__main__":
    main()

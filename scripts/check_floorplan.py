#!/usr/bin/env python3
# ==============================================================
# check_floorplan.py   floorplan and scan targets on a DEF
# ==============================================================

import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef"

# Edge of each interface's ports
PIN_EDGES = [
    ("left",   ["mac_rx_*", "mac_tx_*", "mac_clk", "rst_core_n"]),
    ("top",    ["dma_in_*", "clk_hi", "clk_lo", "clk_emu", "pclk", "scan_clk", "rst_ft_n"]),
    ("bottom", ["dma_out_*", "scan_mode", "scan_en", "scan_in*", "scan_out*"]),
    ("right",  ["emu_*", "apb_*", "rst_emu_n", "presetn"]),
]

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes.setdefault(macro, (float(words[1]), float(words[3])))
    return sizes


def read_def(path):
    design = {"components": [], "pins": {}, "special_layers": set(), "signal_layers": set()}
    section = None
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            if words[0] == "-":
                current = {"name": words[1], "master": words[2]}
                design["components"].append(current)
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if placed and current:
                current["x"], current["y"] = int(placed.group(2)), int(placed.group(3))
                current["orient"] = placed.group(4)
        elif section == "PINS":
            if words[0] == "-":
                current = {"name": words[1]}
                design["pins"][words[1]] = current
            layer = re.search(r"\+\s+LAYER\s+(\w+)", line)
            if layer and current:
                current["layer"] = layer.group(1)
            placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if placed and current:
                current["x"], current["y"] = int(placed.group(2)), int(placed.group(3))
        elif section == "SPECIALNETS":
            for layer in re.findall(r"\b(M\d)\b", line):
                design["special_layers"].add(layer)
        elif section == "NETS":
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", line):
                design["signal_layers"].add(layer)
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        if not passed:
            self.failures += 1


def check_outline(report, design, settings):
    units = design["units"]
    x0, y0, x1, y1 = (v / units for v in design["die"])
    width, height = x1 - x0, y1 - y0
    frozen = float(settings["die_width"]), float(settings["die_height"])
    report.result("outline", abs(width - frozen[0]) < 0.0005 and abs(height - frozen[1]) < 0.0005,
                  f"die {width:.3f} x {height:.3f} um, frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")


def utilization(design, sizes, settings):
    units = design["units"]
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = (v / units for v in design["die"])
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    used = 0.0
    missing = set()
    for component in design["components"]:
        if component["master"] not in sizes:
            missing.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        used += width * height
    if missing:
        sys.exit(f"no LEF size for {sorted(missing)[:5]}")
    return 100 * used / core, core


def check_vt(report, design, limit_pct):
    counts = collections.Counter()
    for component in design["components"]:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", component["master"])
        if not match or re.match(r"(TAPCELL|FILLER|DECAP)", component["master"]):
            continue
        counts[match.group(1)] += 1
    cells = sum(counts.values())
    if not cells:
        report.result("slvt share", False, "no standard cell in the DEF")
        return
    share = 100.0 * counts["SL"] / cells
    report.result("slvt share", share <= limit_pct,
                  f"{counts['SL']} of {cells} cells SLVT ({share:.1f}%), limit {limit_pct:.0f}%")


def macro_boxes(design, sizes):
    units = design["units"]
    boxes = []
    for component in design["components"]:
        master = component["master"]
        if not (master.startswith("fakeram") or master.startswith("fakeregfile")):
            continue
        width, height = sizes[master]
        if component.get("orient") in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / units, component["y"] / units
        boxes.append((component, (x, y, x + width, y + height)))
    return boxes


def check_macros(report, design, sizes, settings):
    units = design["units"]
    margin = float(settings["core_margin"])
    keep = float(settings["macro_edge_keep"])
    halo = float(settings["macro_halo"])
    die = [v / units for v in design["die"]]
    core_bottom, core_top = die[1] + margin, die[3] - margin
    boxes = macro_boxes(design, sizes)

    counts = collections.Counter(c["master"] for c, _ in boxes)
    expected = {"fakeram_256x64": 2, "fakeram7_256x256": 4, "fakeram7_128x64": 1, "fakeregfile_64x64": 4}
    report.result("macro count", counts == expected, dict(sorted(counts.items())))

    # 3 um from the north and south core edges
    close = [c["name"] for c, box in boxes if box[1] - core_bottom < keep - 1e-3 or core_top - box[3] < keep - 1e-3]
    report.result("macro edges", not close, f"{len(boxes)} macros at {keep:g} um or more from N and S" if not close else f"too close: {close}")

    # Halo free of standard cells
    intruders = []
    for component in design["components"]:
        if component["master"] not in sizes or "x" not in component:
            continue
        if component["master"].startswith(("fakeram", "fakeregfile")):
            continue
        width, height = sizes[component["master"]]
        x, y = component["x"] / units, component["y"] / units
        for _, box in boxes:
            if x < box[2] + halo - 1e-3 and x + width > box[0] - halo + 1e-3 and \
               y < box[3] + halo - 1e-3 and y + height > box[1] - halo + 1e-3:
                intruders.append(component["name"])
                break
    report.result("macro halo", not intruders,
                  f"no cell within {halo:g} um of a macro" if not intruders else f"{len(intruders)} cells inside, such as {intruders[:3]}")

    # Staging pairs face each other: the west pair mirrored, pins east
    staging = sorted((box[0], c["name"], c.get("orient")) for c, box in boxes if c["master"] == "fakeram7_256x256")
    wrong = [name for index, (_, name, orient) in enumerate(staging) if orient != ("FN" if index < 2 else "N")]
    others = [c["name"] for c, _ in boxes if c["master"] != "fakeram7_256x256" and c.get("orient") != "N"]
    report.result("orientation", not wrong and not others and len(staging) == 4,
                  "west staging pair FN, every other macro N" if not wrong and not others else f"wrong: {wrong + others}")


def check_pins(report, design):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    wrong = []
    unplaced = []
    for name, pin in sorted(design["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        if "x" not in pin:
            unplaced.append(name)
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        edges = [edge for edge, patterns in PIN_EDGES if any(fnmatch.fnmatch(base, p) for p in patterns)]
        distances = {"left": pin["x"] - x0, "right": x1 - pin["x"], "bottom": pin["y"] - y0, "top": y1 - pin["y"]}
        edge = min(distances, key=distances.get)
        if not edges or edge != edges[0]:
            wrong.append(f"{name} on {edge}, expected {edges[0] if edges else 'no edge listed'}")
    passed = not wrong and not unplaced
    detail = f"{len(design['pins'])} pins on their interface's edge" if passed else "; ".join((wrong + [f"{n} unplaced" for n in unplaced])[:8])
    report.result("pin sides", passed, detail)


def check_chains(report, path, settings):
    lengths = collections.Counter()
    for line in open(path):
        words = line.split()
        if words:
            lengths[int(words[0])] += 1
    expected = int(settings["scan_chains"])
    if len(lengths) != expected:
        report.result("scan chains", False, f"{len(lengths)} chains, expected {expected}")
        return
    longest, shortest = max(lengths.values()), min(lengths.values())
    report.result("scan chains", shortest >= 0.9 * longest,
                  f"{expected} chains of {shortest} to {longest} registers, within 10%")


def check_layers(report, design, settings):
    low, high = settings["signal_layers"].split("-")
    power = settings["power_layers"].split()
    top_signal = LAYERS.index(high)
    problems = []
    if top_signal > LAYERS.index("M7"):
        problems.append(f"signal layers reach {high}")
    for name, pin in design["pins"].items():
        if name not in ("VDD", "VSS") and "layer" in pin and LAYERS.index(pin["layer"]) > LAYERS.index("M7"):
            problems.append(f"pin {name} on {pin['layer']}")
    for layer in design["signal_layers"]:
        if LAYERS.index(layer) > LAYERS.index("M7"):
            problems.append(f"signal wire on {layer}")
    for layer in power:
        if layer not in design["special_layers"]:
            problems.append(f"no supply wire on {layer}")
    report.result("layers", not problems,
                  f"signals {low} to {high}, supply mesh on {' '.join(power)}" if not problems else "; ".join(problems[:5]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the utilization")
    parser.add_argument("--lef-dir", default=PLATFORM_LEF)
    parser.add_argument("--only", choices=["pins", "outline", "slvt"])
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="largest SLVT share, in percent")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    report = Report()

    if args.only == "outline":
        check_outline(report, design, settings)
    elif args.only == "slvt":
        check_vt(report, design, args.slvt_limit)
    else:
        check_pins(report, design)
    if args.only is None:
        sizes = read_lef_sizes(args.lef_dir)
        if not args.floorplan or not args.chains:
            sys.exit("--floorplan and --chains are needed for the whole check")
        check_outline(report, design, settings)
        reached, core = utilization(read_def(args.floorplan), sizes, settings)
        print(f"utilization at the floorplan {reached:.2f}% of {core:.0f} um2 (52% at RTL freeze)")
        check_macros(report, design, sizes, settings)
        check_chains(report, args.chains, settings)
        check_layers(report, design, settings)
        check_vt(report, design, args.slvt_limit)

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()

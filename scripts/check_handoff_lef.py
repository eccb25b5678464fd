#!/usr/bin/env python3
# ==============================================================
# check_handoff_lef.py   LEF abstract against the routed DEF
# ==============================================================

import argparse
import re
import sys

COVERED = [f"M{number}" for number in range(1, 8)]
MESH = {"M8": "obstruction", "M9": "pin"}
SIDE_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
POWER_NETS = ("VDD", "VSS")


def read_lef(path, macro_name):
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    found = False
    with open(path) as lef:
        for number, line in enumerate(lef, start=1):
            words = line.replace(";", " ").split()
            if not words or words[0] == "#":
                continue
            head = words[0]
            if head == "MACRO":
                found = words[1] == macro_name
            elif not found:
                continue
            elif head == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif head == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif head == "OBS":
                in_obs = True
            elif head == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif head == "USE" and pin:
                pin["use"] = words[1]
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                rect = tuple(float(word) for word in words[1:5])
                if in_obs:
                    macro["obs"].setdefault(layer, []).append(rect)
                elif pin:
                    pin["shapes"].append((layer, rect))
                else:
                    sys.exit(f"{path}:{number}: RECT outside a pin or OBS")
            elif head == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
                pin = None
            elif head == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif head == "END" and len(words) > 1 and words[1] == macro_name:
                break
            elif head in ("PORT", "END", "FOREIGN", "CLASS", "SYMMETRY", "SITE", "SHAPE"):
                continue
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if "size" not in macro:
        sys.exit(f"{path}: no macro {macro_name} with a SIZE")
    return macro


def read_def(path):
    design = {"pins": {}, "stripes": {}}
    section = None
    pin = None
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["unit"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(word) for word in words if word.lstrip("-").isdigit()][:4]
            elif words[0] in ("PINS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "NETS":
                break
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "direction": None, "use": None, "boxes": [], "at": None}
                    design["pins"][pin["name"]] = pin
                    for key, value in zip(words, words[1:]):
                        if key == "DIRECTION":
                            pin["direction"] = value
                        elif key == "USE":
                            pin["use"] = value
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pin["boxes"].append((match.group(1), tuple(int(value) for value in match.group(2, 3, 4, 5))))
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    pin["at"] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) (M[89]) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if match and int(match.group(2)) > 0:
                    layer, width = match.group(1), int(match.group(2))
                    x0, y0, x1, y1 = match.group(3, 4, 5, 6)
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                    half = width // 2
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    design["stripes"].setdefault((net, layer), []).append(box)
    for key in ("unit", "die"):
        if key not in design:
            sys.exit(f"{path}: no {key} found")
    return design


def placed_box(box, at):
    # Only the orientation N is used for pins of this block
    x, y, orient = at
    if orient != "N":
        raise ValueError(f"pin orientation {orient}")
    x0, y0, x1, y1 = box
    return (x + x0, y + y0, x + x1, y + y1)


def side_of(rect, width, height, tolerance):
    x0, y0, x1, y1 = rect
    sides = []
    if abs(y1 - height) <= tolerance:
        sides.append("north")
    if abs(y0) <= tolerance:
        sides.append("south")
    if abs(x0) <= tolerance:
        sides.append("west")
    if abs(x1 - width) <= tolerance:
        sides.append("east")
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="tsa")
    parser.add_argument("--report")
    args = parser.parse_args()

    macro = read_lef(args.lef, args.macro)
    design = read_def(args.def_file)
    unit = design["unit"]
    tolerance = 1.0 / unit
    faults = []
    lines = []

    def um(box):
        return tuple(value / unit for value in box)

    def same(first, second):
        return all(abs(a - b) <= tolerance for a, b in zip(first, second))

    # Outline
    x0, y0, x1, y1 = um(design["die"])
    width, height = x1 - x0, y1 - y0
    origin = macro.get("origin", (0.0, 0.0))
    lines.append(f"size       LEF {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, "
                 f"DEF die {width:.3f} x {height:.3f} um")
    if not same(macro["size"], (width, height)):
        faults.append("LEF size differs from the DEF die")
    if not same(origin, (-x0, -y0)):
        faults.append(f"LEF origin {origin} does not put the die at 0 0")

    # Signal pins
    lef_signals = {name for name, pin in macro["pins"].items() if pin["use"] != "POWER" and pin["use"] != "GROUND"}
    def_signals = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(def_signals - lef_signals)[:10]:
        faults.append(f"pin {name} in the DEF, not in the LEF")
    for name in sorted(lef_signals - def_signals)[:10]:
        faults.append(f"pin {name} in the LEF, not in the DEF")
    counts = {}
    for name in sorted(lef_signals & def_signals):
        lef_pin, def_pin = macro["pins"][name], design["pins"][name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"{name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if len(lef_pin["shapes"]) != 1 or len(def_pin["boxes"]) != 1:
            faults.append(f"{name}: {len(lef_pin['shapes'])} LEF shapes, {len(def_pin['boxes'])} DEF shapes")
            continue
        layer, rect = lef_pin["shapes"][0]
        def_layer, box = def_pin["boxes"][0]
        def_rect = um(placed_box(box, def_pin["at"]))
        if layer != def_layer or not same(rect, def_rect):
            faults.append(f"{name}: LEF {layer} {rect}, DEF {def_layer} {def_rect}")
        sides = side_of(rect, width, height, tolerance)
        if len(sides) != 1:
            faults.append(f"{name}: on {len(sides)} die edges")
            continue
        if SIDE_LAYERS[sides[0]] != layer:
            faults.append(f"{name}: on the {sides[0]} edge in {layer}, not {SIDE_LAYERS[sides[0]]}")
        counts[(sides[0], layer)] = counts.get((sides[0], layer), 0) + 1
    lines.append(f"pins       {len(lef_signals)} signal pins in the LEF, {len(def_signals)} in the DEF")
    for (side, layer), count in sorted(counts.items()):
        lines.append(f"  {side:<8} {layer:<4} {count:5d}")

    # Obstructions over the cell and signal layers
    for layer in COVERED:
        rects = macro["obs"].get(layer, [])
        covered = any(same(rect, (0.0, 0.0, width, height)) for rect in rects)
        lines.append(f"obs {layer:<6} {'whole die' if covered else 'not covered'}")
        if not covered:
            faults.append(f"{layer} is not obstructed over the whole die")

    # Power mesh: M8 straps as obstructions, M9 straps as pins
    for layer, kind in MESH.items():
        expected = sorted(um(box) for net in POWER_NETS for box in design["stripes"].get((net, layer), []))
        if not expected:
            faults.append(f"no {layer} power stripe in the DEF")
        if kind == "obstruction":
            found = sorted(macro["obs"].get(layer, []))
        else:
            found = sorted(rect for net in POWER_NETS if net in macro["pins"]
                           for shape_layer, rect in macro["pins"][net]["shapes"] if shape_layer == layer)
            extra = macro["obs"].get(layer, [])
            if extra:
                faults.append(f"{len(extra)} obstructions on {layer}, which should carry the power pins alone")
        lines.append(f"{kind:<10} {layer}: {len(found)} in the LEF, {len(expected)} power stripes in the DEF")
        if len(found) != len(expected) or not all(same(a, b) for a, b in zip(found, expected)):
            faults.append(f"{layer} {kind}s differ from the DEF's power stripes")
    for net in POWER_NETS:
        if net not in macro["pins"]:
            faults.append(f"no {net} pin")
            continue
        layers = {layer for layer, _ in macro["pins"][net]["shapes"]}
        if layers != {"M9"}:
            faults.append(f"{net} pin on {sorted(layers)}, not M9 alone")
    for layer in macro["obs"]:
        if layer.startswith("M") and layer not in COVERED and layer not in MESH:
            faults.append(f"obstruction on {layer}, a layer the block does not use")

    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("LEF abstract: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

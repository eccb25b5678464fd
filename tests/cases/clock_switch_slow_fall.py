#!/usr/bin/env python3
# ==============================================================
# clock_switch_slow_fall.py   delays with a slow falling mux output
# ==============================================================

# Writes a copy of the routed delays in which every clk_hi arc of
# the core mux (A1 to Y) falls in 130 ps, about 90 ps later than
# routed. Each clk_hi low pulse at the root and at mac_clk loses
# that much, and the timed switch simulation must fail at both.

import argparse
import re
import sys

CELL = "(INSTANCE u_clocks\\.u_core_mux\\.u_cell)"
FALL_PS = 130.0
ARC = re.compile(r"(\(IOPATH A1 Y \([-0-9.:]+\)) \([-0-9.:]+\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    inside = False
    changed = 0
    with open(arguments.sdf) as source, open(arguments.output, "w") as target:
        for line in source:
            if CELL in line:
                inside = True
            elif inside and "(INSTANCE" in line:
                inside = False
            if inside and "IOPATH A1 Y" in line:
                line, count = ARC.subn(rf"\1 ({FALL_PS:.3f}::{FALL_PS:.3f})", line)
                changed += count
            target.write(line)
    if not changed:
        sys.exit(f"no A1 to Y arc of the core mux in {arguments.sdf}")
    print(f"{changed} arcs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================
# switch_traffic_late_gen.py   delays with one output port late
# ==============================================================

# Writes a copy of the routed delays in which the wire into one
# output port is later by the given amount. With 700 ps more,
# dma_out_valid reaches the port after the next clk_hi edge and
# mac_tx_tvalid after the falling edge at which the testbench
# takes a transmit beat, so each beat of that port is seen one
# cycle late. The timed testbench run must fail on either.

import argparse
import re
import sys

NUMBER = r"(-?[0-9.]+)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--port", required=True)
    parser.add_argument("--late-ps", type=float, default=700.0)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    wire = re.compile(rf"^(\s*\(INTERCONNECT \S+ {re.escape(arguments.port)} )"
                      rf"\({NUMBER}::{NUMBER}\) \({NUMBER}::{NUMBER}\)\)$")
    changed = 0
    with open(arguments.sdf) as source, open(arguments.output, "w") as target:
        for line in source:
            match = wire.match(line.rstrip("\n"))
            if match:
                values = [float(value) + arguments.late_ps for value in match.groups()[1:]]
                line = (f"{match[1]}({values[0]:.3f}::{values[1]:.3f}) "
                        f"({values[2]:.3f}::{values[3]:.3f}))\n")
                changed += 1
            target.write(line)
    if changed != 1:
        sys.exit(f"{changed} wires into port {arguments.port} in {arguments.sdf}, expected 1")
    print(f"wire into {arguments.port} {arguments.late_ps:.0f} ps later")
    return 0


if __name__ == "__main__":
    sys.exit(main())

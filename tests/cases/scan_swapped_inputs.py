#!/usr/bin/env python3
# ==============================================================
# scan_swapped_inputs.py   netlist with two scan inputs swapped
# ==============================================================

# Writes a copy of a stitched netlist in which the scan inputs of
# chain 2 position 100 and chain 9 position 900 are exchanged, so
# the head of each chain continues into the tail of the other. The
# scan shift check must fail on both chains.

import argparse
import re
import sys

SWAPPED = [(2, 100), (9, 900)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    arguments = parser.parse_args()

    members = {}
    with open(arguments.chains) as handle:
        for line in handle:
            chain, name, _ = line.split()
            members.setdefault(int(chain), []).append(name.replace("\\[", "[").replace("\\]", "]"))

    with open(arguments.netlist) as handle:
        text = handle.read()

    spans = []
    for chain, position in SWAPPED:
        name = members[chain][position]
        start = text.find(f" \\{name} ")
        if start < 0:
            raise SystemExit(f"no instance {name}")
        end = text.index(");", start)
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
        if pin is None:
            raise SystemExit(f"{name} has no SI pin")
        spans.append((pin.start(1), pin.end(1), pin[1]))
        print(f"chain {chain} position {position}: {name} SI {pin[1]}", file=sys.stderr)

    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = (text[:first_start] + second_net + text[first_end:second_start]
            + first_net + text[second_end:])
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

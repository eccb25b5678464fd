#!/usr/bin/env python3
# ==============================================================
# scan_shift.py   shift simulation through every scan chain
# ==============================================================

import argparse
import collections
import os
import re
import sys

import simulation

CHAINS = 16

CHAIN_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) checked (\d+) mismatches (\d+)$")
MISMATCH = re.compile(r"^SCAN MISMATCH chain (\d+) bit (\d+) position (\d+) expected (\S) got (\S)$")


# scan_chains.txt lists each chain from scan_in to scan_out, one
# register a line: chain, instance, clock root.
def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit():
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            chains[int(fields[0])].append(fields[1].replace("\\[", "[").replace("\\]", "]"))
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


# Lockup latches add no shift cycle: each is open while its launching
# clock is low, so it passes the bit on before the next rising edge.
def netlist_instances(path):
    with open(path) as handle:
        text = handle.read()
    names = set(re.findall(r"^\s*\w+\s+\\(\S+)\s+\(", text, re.MULTILINE))
    names |= set(re.findall(r"^\s*\w+\s+([A-Za-z_]\w*)\s+\(", text, re.MULTILINE))
    lockups = collections.Counter(int(chain) for chain in
                                  re.findall(r"^\s*DLL\w+\s+scan_lockup_(\d+)_\d+\s", text, re.MULTILINE))
    return names, lockups


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            raise SystemExit(f"no file {path}")
    os.makedirs(arguments.out, exist_ok=True)
    chains = read_chains(arguments.chains)
    names, lockups = netlist_instances(arguments.netlist)
    missing = [name for members in chains.values() for name in members if name not in names]

    length_file = os.path.join(arguments.out, "chain_lengths.hex")
    with open(length_file, "w") as handle:
        for chain in range(CHAINS):
            handle.write(f"{len(chains[chain]):x}\n")

    sources = simulation.netlist_sources(arguments.netlist, arguments.cell_models, arguments.out)
    sources.append(simulation.tb_path("scan_shift_tb.sv"))
    status, text, seconds = simulation.simulate("netlist", sources, "scan_shift_tb",
                                                [f"+chains={os.path.abspath(length_file)}", "+no_access_rule"],
                                                arguments.out, "scan_shift")

    results = {}
    failures = collections.defaultdict(list)
    for line in text.splitlines():
        line = line.strip()
        if match := CHAIN_LINE.match(line):
            results[int(match[1])] = tuple(int(value) for value in match.group(2, 3, 4))
        elif match := MISMATCH.match(line):
            chain, bit, position = int(match[1]), int(match[2]), int(match[3])
            members = chains[chain]
            name = members[position] if position < len(members) else "?"
            failures[chain].append(f"chain {chain} bit {bit} position {position} ({name}): "
                                   f"expected {match[4]}, got {match[5]}")

    problems = []
    if status is None:
        problems.append("the simulation timed out")
    elif status != 0:
        problems.append(f"the simulator exited with status {status}")
    if "SCAN SHIFT PASS" not in text:
        problems.append("the testbench did not report a pass")
    if missing:
        problems.append(f"{len(missing)} chain registers not found in the netlist, first {missing[0]}")
    for chain in range(CHAINS):
        if chain not in results:
            problems.append(f"chain {chain}: no result in the log")
            continue
        length, checked, mismatches = results[chain]
        if length != len(chains[chain]):
            problems.append(f"chain {chain}: simulated length {length}, listed {len(chains[chain])}")
        if checked < 2 * length:
            problems.append(f"chain {chain}: only {checked} bits compared")
        if mismatches:
            problems.append(f"chain {chain}: {mismatches} wrong, missing or unknown bits")

    lines = ["Scan shift simulation", "=====================", "",
             f"Netlist: {arguments.netlist}",
             f"Chains: {arguments.chains}",
             f"Shift on scan_clk at 100 MHz with scan_mode and scan_en high, zero delay, from X, "
             f"{seconds:.1f} s", ""]
    lines.append("Each chain is filled once and emptied twice, and every bit at scan_out is compared.")
    lines.append("")
    header = f"{'Chain':>5}  {'Registers':>9}  {'Lockups':>7}  {'Bits compared':>13}  {'Wrong':>6}  Result"
    lines.append(header)
    lines.append("-" * len(header))
    for chain in range(CHAINS):
        length, checked, mismatches = results.get(chain, (0, 0, -1))
        verdict = "PASS" if mismatches == 0 and checked >= 2 * len(chains[chain]) else "FAIL"
        lines.append(f"{chain:>5}  {len(chains[chain]):>9}  {lockups.get(chain, 0):>7}  {checked:>13}  "
                     f"{mismatches if mismatches >= 0 else '-':>6}  {verdict}")
    lines.append("")
    if failures:
        lines.append("First wrong bits, by the register that held the bit after a fill:")
        for chain in sorted(failures):
            for failure in failures[chain][:5]:
                lines.append(f"  {failure}")
        lines.append("")
    for problem in problems:
        lines.append(problem)
    lines.append(f"SCAN SHIFT {'FAIL' if problems else 'PASS'}")

    with open(os.path.join(arguments.out, "scan_shift.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

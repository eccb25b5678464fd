#!/usr/bin/env python3
# ==============================================================
# added_cells.py   hold and repair buffers by the path they serve
# ==============================================================

"""Counts the hold and repair buffers of a netlist by cause.

A chain of hold buffers is followed back to the cell that drives it
and forward to the pins it feeds, and counted by the kind of path:
scan links (same clock leaf or another), scan inputs, input ports by
group, macro pins, output ports and functional paths. Repair buffers
are counted by the net that their tree buffers, traced back through
other repair buffers to its driver.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", re.M)
OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN")

HOLD = re.compile(r"hold\d")
REPAIR = re.compile(r"(rebuffer|clone_|load_slew|split|wire)\d*")
PORT_BUFFER = re.compile(r"(input|output)\d")
ADDED = re.compile(r"(hold|rebuffer|clone_|load_slew|split|wire|scan_enable_leaf_|scan_enable_branch_)\d*")
MACROS = ("fakeram", "fakeregfile")
REGISTERS = ("SDFH", "DFF")
RESETS = ("rst_core_n", "rst_ft_n", "rst_emu_n", "presetn")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = set()
        self.inputs = set()
        for match in DECLARATION.finditer(text):
            direction, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.ports).update(bits)
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {}
            for pin, net in PIN.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        if not bit:
                            continue
                        bit_pin = f"{pin}[{len(bits) - 1 - index}]"
                        if master.startswith(MACROS) and pin.endswith("_out"):
                            self.driver[bit] = (name, bit_pin)
                        else:
                            self.loads[bit].append((name, bit_pin))
                    continue
                pins[pin] = net
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.cells[name] = (master, pins)
        if not self.cells:
            sys.exit(f"{path}: no cells read")

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)


def port_group(net):
    return re.sub(r"\[\d+\]$", "", net)


def source_of(netlist, net, through):
    """Driver of a net behind the buffers that `through` matches."""
    for _ in range(200):
        found = netlist.driver.get(net)
        if found is None:
            return None, net
        name, pin = found
        if through.match(name):
            net = netlist.pin(name, "A")
            continue
        return name, net
    sys.exit(f"buffer chain from {net} does not end")


def input_port_behind(netlist, net):
    """Input port reached back through buffers and inverters, if any."""
    for _ in range(40):
        found = netlist.driver.get(net)
        if found is None:
            return net if net in netlist.inputs else None
        name, _ = found
        if netlist.master(name).startswith(("BUF", "INV", "HB")):
            net = netlist.pin(name, "A")
            continue
        return None
    return None


def hold_chains(netlist):
    """Each chain of hold buffers, with its cells, source and sinks."""
    chains = []
    for name, (master, pins) in netlist.cells.items():
        if not HOLD.match(name):
            continue
        head = netlist.driver.get(pins["A"])
        if head and HOLD.match(head[0]):
            continue
        members, sinks = [], []
        queue = [name]
        while queue:
            cell = queue.pop()
            members.append(cell)
            output = netlist.pin(cell, "Y")
            if output in netlist.ports:
                sinks.append(("port", output))
            for load, pin in netlist.loads[output]:
                if HOLD.match(load):
                    queue.append(load)
                else:
                    sinks.append((load, pin))
        chains.append((members, pins["A"], sinks))
    return chains


def hold_class(netlist, start_net, sinks):
    source, _ = source_of(netlist, start_net, HOLD)
    port = input_port_behind(netlist, start_net)
    kinds = set()
    for load, pin in sinks:
        if load == "port":
            kinds.add("output port")
            continue
        master = netlist.master(load)
        if PORT_BUFFER.match(load) and load.startswith("output"):
            kinds.add("output port")
        elif master.startswith(MACROS):
            kinds.add("macro pin")
        elif pin == "SI":
            kinds.add("scan link")
        elif load.startswith("scan_lockup_"):
            kinds.add("lockup latch")
        elif pin == "D" and master.startswith(REGISTERS):
            kinds.add("register")
        else:
            kinds.add("logic")

    if "scan link" in kinds:
        if port is not None and port.startswith("scan_in"):
            return "scan input to first flop"
        if source is not None and source.startswith("scan_lockup_"):
            return "scan link behind a lockup latch"
        if source is not None and netlist.master(source).startswith(REGISTERS):
            leaves = {netlist.pin(load, "CLK") for load, pin in sinks if pin == "SI"}
            if leaves == {netlist.pin(source, "CLK")}:
                return "scan link within a clock leaf"
            return "scan link between clock leaves"
        return "scan link, other source"
    if "lockup latch" in kinds:
        return "into a lockup latch"
    if port is not None:
        return f"input port {port_group(port)}"
    if "macro pin" in kinds:
        return "macro pins"
    if "output port" in kinds:
        return "output ports"
    return "functional paths"


def repair_class(netlist, name):
    source, net = source_of(netlist, netlist.pin(name, "A"), ADDED)
    if source is None:
        group = port_group(net)
        if group == "scan_en":
            return "scan_en tree"
        return "input port nets" if group not in RESETS else "reset trees"
    if PORT_BUFFER.match(source) and source.startswith("input"):
        group = port_group(netlist.pin(source, "A"))
        if group == "scan_en":
            return "scan_en tree"
        if group in RESETS:
            return "reset trees"
        return "input port nets"
    master = netlist.master(source)
    if "reset" in source and master.startswith(REGISTERS):
        return "reset trees"
    if master.startswith(REGISTERS):
        return "register outputs"
    if master.startswith("INV") and netlist.driver.get(netlist.pin(source, "A"), ("", ""))[1] == "QN":
        return "register outputs"
    if master.startswith(MACROS):
        return "macro outputs"
    return "logic nets"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    netlist = Netlist(args.netlist)

    buffers = collections.Counter()
    counts = collections.Counter()
    for members, start, sinks in hold_chains(netlist):
        kind = hold_class(netlist, start, sinks)
        buffers[kind] += len(members)
        counts[kind] += 1
    width = 36
    print(f"{'hold buffers by path':<{width}} {'buffers':>8} {'chains':>7}")
    for kind, number in buffers.most_common():
        print(f"{kind:<{width}} {number:8d} {counts[kind]:7d}")
    print(f"{'all':<{width}} {sum(buffers.values()):8d} {sum(counts.values()):7d}")

    repairs = collections.Counter()
    for name in netlist.cells:
        if REPAIR.match(name) and "A" in netlist.cells[name][1]:
            repairs[repair_class(netlist, name)] += 1
        elif REPAIR.match(name):
            repairs["clock gate clones"] += 1
    print()
    print(f"{'repair buffers and clones by net':<{width}} {'cells':>8}")
    for kind, number in repairs.most_common():
        print(f"{kind:<{width}} {number:8d}")
    print(f"{'all':<{width}} {sum(repairs.values()):8d}")


if __name__ == "__main__":
    main()

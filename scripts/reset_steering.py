#!/usr/bin/env python3
# ==============================================================
# reset_steering.py   state steered by asynchronously asserted resets
# ==============================================================

"""Registers that an asynchronously asserted reset steers and keeps.

Every output of a reset synchronizer (the reset net behind u_stage2 of a
tsa_reset_sync) rises at once when its port falls, so it can change inside
the setup and hold window of an edge of its own clock. So can the output
of a flop whose asynchronous set or clear such a reset drives. These nets
are the sources. A register whose next value a source can change is
steered by it, and different bits of it may then take the old and the new
value at that edge.

This design resets its registers synchronously from the synchronizer
outputs. A steered register is therefore cleared when its next value is a
constant while the source is asserted, and reloaded when that next value
does not depend on the register's own present value. Either way a mix
taken at the edge of assertion is written over at the next edge, which
the synchronizer keeps inside the reset. A steered register that is
neither keeps the mix, and is a hit. Macro inputs count as registers that
keep their contents.

The design of design.json is elaborated with the cell and macro models as
boxes, flattened and mapped to one-bit gates. Each gate is evaluated in
three values (0, 1, unknown) over many lanes at once. In the lanes of a
source it is unknown and marked, and the mark passes a gate unless another
input holds the output constant. The other sources take every combination
of asserted and released, so that a register that only two resets clear
together (a FIFO flush) is cleared wherever the other one is asserted.
The candidates are then judged again with every state of the registered
copies of the sources in their cones (the copies change only at edges),
and with their own outputs marked, to tell a kept register from a
reloaded one. scan_mode and scan_en are 0, as in functional use. Every
other input and every register output is unknown, so the evaluation can
only err towards a hit.

The first stage of a two-stage data synchronizer (tsa_sync) in another
clock than the source is a crossing. It is listed apart with the sources
and the gating in front of it, and does not fail the check.

The second level of sources is taken in full, with no restriction. No flop
of this design has its asynchronous set or clear driven by a synchronizer
output (the synchronizer stages take the reset ports), so the level is
empty, and the report gives that count. Left out are the registers that a
source clears and that then feed kept state at the next edge, because a
cleared flop changes only at an edge.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

FUNCTIONAL_ZERO = ("scan_mode", "scan_en")
FLOP_CELLS = ("DFFHQNx1_ASAP7_75t_SL", "DFFLQNx1_ASAP7_75t_SL", "DFFASRHQNx1_ASAP7_75t_SL")
# SETN low drives QN low, RESETN low drives it high
ASYNC_PINS = {"SETN": "0", "RESETN": "1"}
MACROS = ("fakeram", "fakeregfile")
PATH_NAMES = 12


# ==============================================================
# Elaboration
# ==============================================================

def design_files(replacements):
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    paths = []
    for name in files:
        paths.append(os.path.abspath(replacements.pop(name, os.path.join(ROOT, name))))
    if replacements:
        raise SystemExit(f"not a design file: {', '.join(sorted(replacements))}")
    return paths


# Port lists only, so that yosys keeps the cells and macros as boxes
def write_boxes(path):
    models = [os.path.join(ROOT, "tb", "cells", "asap7_cells.sv")]
    models += sorted(glob.glob(os.path.join(ROOT, "models", "*.v")))
    boxes = []
    for model in models:
        with open(model) as handle:
            text = handle.read()
        found = re.findall(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
        if not found:
            raise SystemExit(f"{model}: no module header")
        boxes += [f"module {name} ({ports});\nendmodule\n" for name, ports in found]
    with open(path, "w") as handle:
        handle.write("\n".join(boxes))


def elaborate(files, folder, timeout_s):
    boxes = os.path.join(folder, "boxes.v")
    netlist = os.path.join(folder, "tsa_gates.json")
    script = os.path.join(folder, "elaborate.ys")
    log = os.path.join(folder, "elaborate.log")
    write_boxes(boxes)
    lines = [
        f"read_verilog -lib -sv {boxes}",
        "read_slang --top tsa --single-unit --ignore-timing --ignore-assertions "
        "--allow-use-before-declare --keep-hierarchy " + " ".join(files),
        "hierarchy -top tsa",
        "proc",
        "flatten -scopename",
        "memory -nomap -nordff",
        "memory_map",
        "opt_clean",
        "techmap",
        "opt_clean",
        f"write_json {netlist}",
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    try:
        status = subprocess.run(["yosys", "-q", "-l", log, "-s", script], cwd=ROOT,
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=timeout_s).returncode
    except subprocess.TimeoutExpired:
        raise SystemExit(f"elaboration timed out after {timeout_s} s, see {log}")
    except OSError as error:
        raise SystemExit(f"yosys does not run: {error}")
    if status != 0 or not os.path.isfile(netlist):
        raise SystemExit(f"elaboration failed with status {status}, see {log}")
    return netlist


# ==============================================================
# Netlist
# ==============================================================

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            module = json.load(handle)["modules"]["tsa"]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.next_net = 1 + max(bit for entry in module["netnames"].values()
                                for bit in entry["bits"] if isinstance(bit, int))
        self.names = {}
        self.bit_of = {}
        for name, entry in module["netnames"].items():
            if entry["hide_name"]:
                continue
            bits = entry["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = name if len(bits) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
                    self.names.setdefault(bit, []).append(label)
                    self.bit_of[label] = bit
        self.gates = {}
        self.endpoints = []
        self.flop_outputs = {}
        self.clock_driver = {}
        self.async_flops = []
        self.scopes = {name: cell["attributes"].get("module", "") for name, cell in self.cells.items()
                       if cell["type"] == "$scopeinfo"}
        self.scopes[""] = "tsa"
        self.build()

    def new_net(self):
        self.next_net += 1
        return self.next_net

    def gate(self, kind, inputs, output):
        if output in self.gates:
            raise SystemExit(f"net {output} has two drivers")
        self.gates[output] = (kind, inputs)

    def build(self):
        simple = {"$_AND_": "and", "$_OR_": "or", "$_XOR_": "xor", "$_NAND_": "nand", "$_NOR_": "nor",
                  "$_XNOR_": "xnor", "$_ANDNOT_": "andnot", "$_ORNOT_": "ornot"}
        for name, cell in self.cells.items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in simple:
                self.gate(simple[kind], (pins["A"][0], pins["B"][0]), pins["Y"][0])
            elif kind in ("$_NOT_", "$_BUF_"):
                self.gate("not" if kind == "$_NOT_" else "buf", (pins["A"][0],), pins["Y"][0])
            elif kind == "$_MUX_":
                self.gate("mux", (pins["A"][0], pins["B"][0], pins["S"][0]), pins["Y"][0])
            elif kind in ("$_DFF_P_", "$_DFF_N_"):
                self.add_flop(name, cell, "D", pins["D"][0], pins["Q"][0], pins["C"][0])
            elif kind.startswith("$_DFFE_") and len(kind) == 10:
                enable = self.polarity(pins["E"][0], kind[8])
                next_value = self.new_net()
                self.gate("mux", (pins["Q"][0], pins["D"][0], enable), next_value)
                self.add_flop(name, cell, "D", next_value, pins["Q"][0], pins["C"][0])
            elif kind.startswith("$_SDFF_") and len(kind) == 11:
                clear = self.polarity(pins["R"][0], kind[8])
                next_value = self.new_net()
                self.gate("mux", (pins["D"][0], kind[9], clear), next_value)
                self.add_flop(name, cell, "D", next_value, pins["Q"][0], pins["C"][0])
            elif kind.startswith("$_DFF_") and len(kind) == 10:
                self.add_flop(name, cell, "D", pins["D"][0], pins["Q"][0], pins["C"][0])
                self.async_flops.append((name, [(self.polarity(pins["R"][0], kind[7]), kind[8])], pins["Q"][0]))
            elif kind == "$scopeinfo":
                pass
            elif kind == "AO22x2_ASAP7_75t_SL":
                self.ao(pins, ("A", "B"))
            elif kind == "AO222x2_ASAP7_75t_SL":
                self.ao(pins, ("A", "B", "C"))
            elif kind in FLOP_CELLS:
                self.add_flop(name, cell, "D", pins["D"][0], pins["QN"][0], pins["CLK"][0])
                if kind.startswith("DFFASR"):
                    controls = [(self.polarity(pins[pin][0], "N"), value) for pin, value in ASYNC_PINS.items()]
                    self.async_flops.append((name, controls, pins["QN"][0]))
            elif kind == "ICGx1_ASAP7_75t_SL":
                self.clock_driver[pins["GCLK"][0]] = pins["CLK"][0]
                for pin in ("ENA", "SE"):
                    self.endpoints.append({"cell": name, "pin": pin, "net": pins[pin][0], "kind": "clock gate",
                                           "clock": pins["CLK"][0], "name": f"{name}.{pin}"})
            elif kind.startswith(MACROS):
                self.add_macro(name, cell)
            else:
                raise SystemExit(f"cell {name} of type {kind} is not handled")

    def polarity(self, net, sign):
        if sign == "P":
            return net
        inverted = self.new_net()
        self.gate("not", (net,), inverted)
        return inverted

    def ao(self, pins, groups):
        terms = []
        for group in groups:
            term = self.new_net()
            self.gate("and", (pins[group + "1"][0], pins[group + "2"][0]), term)
            terms.append(term)
        while len(terms) > 2:
            joined = self.new_net()
            self.gate("or", (terms.pop(), terms.pop()), joined)
            terms.append(joined)
        self.gate("or", tuple(terms), pins["Y"][0])

    def add_flop(self, name, cell, pin, data, output, clock):
        attributes = cell.get("attributes", {})
        label = self.register_name(output, attributes.get("scopename"), name, attributes.get("src", ""))
        self.flop_outputs[output] = label
        self.endpoints.append({"cell": name, "pin": pin, "net": data, "kind": "register", "clock": clock,
                               "name": label, "src": attributes.get("src", ""), "q": output})

    def add_macro(self, name, cell):
        pins = cell["connections"]
        directions = cell["port_directions"]
        clocks = {pin for pin in pins if pin.endswith("clk")}
        for pin, bits in pins.items():
            if pin in clocks or directions[pin] != "input":
                continue
            clock = "clk" if "clk" in clocks else ("wclk" if pin.startswith("w") else "rclk")
            for index, bit in enumerate(bits):
                label = f"{name}.{pin}" if len(bits) == 1 else f"{name}.{pin}[{index}]"
                self.endpoints.append({"cell": name, "pin": pin, "net": bit, "kind": "macro",
                                       "clock": pins[clock][0], "name": label})

    def register_name(self, net, scope, cell, src):
        labels = self.names.get(net, [])
        module = os.path.splitext(os.path.basename(src.split(":")[0]))[0] if src else None
        inside = [label for label in labels if scope and label.startswith(scope + ".")
                  and "." not in label[len(scope) + 1:].split("[")[0]]
        if not inside and module:
            inside = [label for label in labels if self.scopes.get(self.scope_of(label), "").split("$")[0] == module]
        if inside:
            return min(inside, key=len)
        if labels:
            return min(labels, key=lambda label: (label.count("."), len(label)))
        return cell

    @staticmethod
    def scope_of(label):
        base = label.split("[")[0]
        return base.rsplit(".", 1)[0] if "." in base else ""

    def label(self, net):
        labels = self.names.get(net)
        if not labels:
            return None
        return min(labels, key=lambda label: (label.count("."), len(label)))

    # The root of a clock: the clock mux output or a port, through
    # clock gates and inverters
    def clock_root(self, net):
        for _ in range(64):
            if net in self.clock_driver:
                net = self.clock_driver[net]
            elif net in self.gates and self.gates[net][0] in ("not", "buf"):
                net = self.gates[net][1][0]
            else:
                break
        labels = self.names.get(net, [])
        clocks = [label for label in labels if label.rsplit(".", 1)[-1].startswith("clk")]
        return min(clocks or labels or [f"net {net}"], key=lambda label: (label.count("."), len(label)))

    def port_bits(self, name):
        return [bit for bit in self.ports[name]["bits"] if isinstance(bit, int)]


# ==============================================================
# Sources
# ==============================================================

def reset_sources(netlist):
    sources = []
    for scope, module in sorted(netlist.scopes.items()):
        if not module.startswith("tsa_reset_sync$"):
            continue
        stage2 = netlist.cells.get(f"{scope}.u_stage2")
        reset_net = netlist.bit_of.get(f"{scope}.reset")
        if stage2 is None or reset_net is None:
            raise SystemExit(f"{scope}: no u_stage2 cell or no reset net")
        sources.append({"name": scope, "net": reset_net, "asserted": "1",
                        "clock": netlist.clock_root(stage2["connections"]["CLK"][0]),
                        "alias": netlist.label(reset_net), "level": 1})
    if not sources:
        raise SystemExit("no tsa_reset_sync instance in the design")
    return sources


# Flops whose asynchronous set or clear a source reaches through gates
def second_level(netlist, sources):
    fanout = {}
    for output, (_, inputs) in netlist.gates.items():
        for net in inputs:
            fanout.setdefault(net, []).append(output)
    found = []
    known = {source["net"] for source in sources}
    changed = True
    while changed:
        changed = False
        reached = set()
        stack = list(known)
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            stack += fanout.get(net, [])
        for name, controls, output in netlist.async_flops:
            driven = [value for control, value in controls if control in reached]
            if output in known or not driven:
                continue
            if len(set(driven)) > 1:
                raise SystemExit(f"{name}: sources reach both its asynchronous set and clear")
            pins = netlist.cells[name]["connections"]
            clock = netlist.clock_root((pins.get("CLK") or pins["C"])[0])
            found.append({"name": netlist.flop_outputs.get(output, name), "net": output,
                          "asserted": driven[0], "clock": clock, "alias": netlist.label(output), "level": 2})
            known.add(output)
            changed = True
    return found


# ==============================================================
# Evaluation
# ==============================================================

def order_gates(netlist, stop):
    order = []
    state = {}
    for start in netlist.gates:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                state[net] = 2
                order.append(net)
                continue
            if state.get(net) == 2:
                continue
            if state.get(net) == 1:
                raise SystemExit(f"combinational loop through net {net} ({netlist.label(net)})")
            state[net] = 1
            stack.append((net, True))
            for source in netlist.gates[net][1]:
                if isinstance(source, int) and source in netlist.gates and source not in stop \
                        and state.get(source) != 2:
                    if state.get(source) == 1:
                        raise SystemExit(f"combinational loop through net {source} ({netlist.label(source)})")
                    stack.append((source, False))
    return [net for net in order if net not in stop]


def source_values(sources, owner, combination, owner_value):
    values = {}
    for index, source in enumerate(sources):
        if index == owner:
            values[source["net"]] = owner_value
        else:
            position = index if index < owner else index - 1
            asserted = source["asserted"]
            values[source["net"]] = asserted if combination >> position & 1 else "01"[asserted == "0"]
    return values


def lane_start(netlist, rows):
    """Initial values of each lane from (values by net, marked nets).
    Every other input of the gates is unknown and unmarked."""
    every = (1 << len(rows)) - 1
    start = {}
    for lane, (values, marked) in enumerate(rows):
        for net, value in values.items():
            zero, one, mark = start.get(net, (every, every, 0))
            if value == "0":
                one &= ~(1 << lane)
            elif value == "1":
                zero &= ~(1 << lane)
            start[net] = (zero, one, mark)
        for net in marked:
            zero, one, mark = start.get(net, (every, every, 0))
            start[net] = (zero, one, mark | 1 << lane)
    for port in FUNCTIONAL_ZERO:
        for bit in netlist.port_bits(port):
            start[bit] = (every, 0, 0)
    return start


def evaluate(netlist, start, lanes):
    every = (1 << lanes) - 1
    may0 = {net: entry[0] for net, entry in start.items()}
    may1 = {net: entry[1] for net, entry in start.items()}
    mark = {net: entry[2] for net, entry in start.items()}

    def value(net):
        if isinstance(net, str):
            if net == "0":
                return every, 0, 0
            if net == "1":
                return 0, every, 0
            return every, every, 0
        if net in may0:
            return may0[net], may1[net], mark[net]
        return every, every, 0

    stop = set(start)
    for net in order_gates(netlist, stop):
        kind, inputs = netlist.gates[net]
        if kind == "mux":
            a0, a1, at = value(inputs[0])
            b0, b1, bt = value(inputs[1])
            s0, s1, st = value(inputs[2])
            zero = (s0 & a0) | (s1 & b0)
            one = (s0 & a1) | (s1 & b1)
            marked = (at & s0) | (bt & s1)
            if st and inputs[0] != inputs[1]:
                same = (a0 & ~a1 & b0 & ~b1) | (a1 & ~a0 & b1 & ~b0)
                marked |= st & ~same & every
        else:
            a0, a1, at = value(inputs[0])
            if kind in ("not", "buf"):
                zero, one, marked = (a1, a0, at) if kind == "not" else (a0, a1, at)
            else:
                b0, b1, bt = value(inputs[1])
                if kind in ("andnot", "ornot"):
                    b0, b1 = b1, b0
                if kind in ("and", "nand", "andnot"):
                    zero, one, marked = a0 | b0, a1 & b1, (at & b1) | (bt & a1)
                elif kind in ("or", "nor", "ornot"):
                    zero, one, marked = a0 & b0, a1 | b1, (at & b0) | (bt & a0)
                else:
                    zero, one, marked = (a0 & b0) | (a1 & b1), (a1 & b0) | (a0 & b1), at | bt
                if kind in ("nand", "nor", "xnor"):
                    zero, one = one, zero
        may0[net], may1[net], mark[net] = zero, one, marked
    return {"may0": may0, "may1": may1, "mark": mark}


# ==============================================================
# Judgement
# ==============================================================

def combination_text(sources, owner, combination):
    asserted = [source["alias"] or source["name"] for index, source in enumerate(
        source for position, source in enumerate(sources) if position != owner)
        if combination >> index & 1]
    return "with " + ", ".join(asserted) + " asserted" if asserted else "with every other reset released"


def trace_path(netlist, result, source_net, net, lane):
    labels = []
    for _ in range(100000):
        label = netlist.label(net)
        if label and (not labels or labels[-1] != label.split("[")[0]):
            labels.append(label.split("[")[0])
        if net == source_net or net not in netlist.gates:
            break
        kind, inputs = netlist.gates[net]
        marked = [source for source in inputs if isinstance(source, int)
                  and result["mark"].get(source, 0) >> lane & 1]
        if not marked:
            break
        if kind == "mux" and inputs[2] in marked and len(marked) > 1:
            marked.remove(inputs[2])
        net = marked[0]
    labels.reverse()
    if len(labels) > PATH_NAMES:
        labels = labels[:PATH_NAMES // 2] + ["..."] + labels[-PATH_NAMES // 2:]
    return " -> ".join(labels)


def cone_sources(netlist, net, stop, limit=2000):
    seen = set()
    found = set()
    gates = 0
    stack = [net]
    while stack and gates < limit:
        current = stack.pop()
        if current in seen or isinstance(current, str):
            continue
        seen.add(current)
        if current in netlist.gates and current not in stop:
            gates += 1
            stack += list(netlist.gates[current][1])
        else:
            found.add(netlist.flop_outputs.get(current) or netlist.label(current) or f"net {current}")
    return sorted(found), gates


def expression(netlist, net, stop, depth=6):
    if isinstance(net, str):
        return net
    if net in stop or net not in netlist.gates or depth == 0:
        return netlist.flop_outputs.get(net) or netlist.label(net) or f"net {net}"
    kind, inputs = netlist.gates[net]
    inner = [expression(netlist, source, stop, depth - 1) for source in inputs]
    if kind == "mux":
        return f"({inner[2]} ? {inner[1]} : {inner[0]})"
    if kind == "not":
        return f"!{inner[0]}"
    if kind == "buf":
        return inner[0]
    symbol = {"and": "&&", "or": "||", "xor": "^"}.get(kind)
    if symbol:
        return f"({inner[0]} {symbol} {inner[1]})"
    return f"{kind}({', '.join(inner)})"


def synchronizer_stages(netlist):
    first = {}
    for name, cell in netlist.cells.items():
        scope = name.rsplit(".g_bit", 1)[0]
        if cell["type"] == "DFFHQNx1_ASAP7_75t_SL" and name.endswith(".u_stage1") \
                and netlist.scopes.get(scope, "").startswith("tsa_sync$"):
            first[name] = scope
    return first


# Registered copies of a source: a flop or a two-stage synchronizer
# whose data input is the source itself. They change only at edges, and
# each takes either value in the lanes of the second pass.
def reset_copies(netlist, sources, first_stages):
    nets = {source["net"]: index for index, source in enumerate(sources)}
    copies = []
    for endpoint in netlist.endpoints:
        if endpoint["kind"] != "register" or endpoint["net"] not in nets:
            continue
        if endpoint["cell"] in first_stages:
            second = netlist.cells.get(endpoint["cell"][:-len("u_stage1")] + "u_stage2")
            if second is None:
                continue
            output = second["connections"]["QN"][0]
        else:
            output = endpoint["q"]
        copies.append({"net": output, "name": netlist.label(output) or endpoint["name"],
                       "of": nets[endpoint["net"]]})
    return copies


def cone_leaves(netlist, nets, wanted):
    seen = set()
    found = set()
    stack = [net for net in nets if isinstance(net, int)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in wanted:
            found.add(net)
        elif net in netlist.gates:
            stack += [source for source in netlist.gates[net][1] if isinstance(source, int)]
    return found


def judge(netlist, sources):
    count = len(sources)
    others = 1 << (count - 1)
    rows = [(owner, combination, kind) for owner in range(count) for kind in ("x", "asserted")
            for combination in range(others)]
    result = evaluate(netlist, lane_start(netlist, [
        (source_values(sources, owner, combination, "x" if kind == "x" else sources[owner]["asserted"]),
         [sources[owner]["net"]] if kind == "x" else []) for owner, combination, kind in rows]), len(rows))
    block = (1 << others) - 1
    may0, may1, mark = result["may0"], result["may1"], result["mark"]
    first_stages = synchronizer_stages(netlist)
    copies = reset_copies(netlist, sources, first_stages)

    # First pass: steered, and not constant while the source is asserted
    crossings, same_clock, cleared, candidates = {}, {}, {}, {}
    for endpoint in netlist.endpoints:
        net = endpoint["net"]
        if isinstance(net, str) or not mark.get(net):
            continue
        clock = netlist.clock_root(endpoint["clock"])
        for index, source in enumerate(sources):
            base = 2 * others * index
            steered = mark[net] >> base & block
            if not steered:
                continue
            bad = steered & (may0[net] & may1[net]) >> (base + others) & block
            synchronizer = first_stages.get(endpoint["cell"]) if endpoint["pin"] == "D" else None
            key = (endpoint["name"].split("[")[0] if endpoint["kind"] != "macro"
                   else f"{endpoint['cell']}.{endpoint['pin']}", index)
            if synchronizer and clock != source["clock"]:
                crossings.setdefault((synchronizer, index), {"nets": [], "clock": clock})["nets"].append(net)
            elif synchronizer and not bad:
                same_clock[(synchronizer, index)] = clock
            elif not bad:
                cleared[key] = cleared.get(key, 0) + 1
            else:
                entry = candidates.setdefault(key, {"endpoints": [], "bad": 0, "clock": clock})
                entry["endpoints"].append(endpoint)
                entry["bad"] |= bad

    # Second pass, for the candidates only, with every state of the
    # registered copies in their cones. Lane pairs: the source marked,
    # then the source asserted with the register's own outputs marked.
    # A register whose next value then does not depend on its own value
    # is reloaded from other registers while the source lasts.
    copy_nets = {copy["net"]: copy for copy in copies}
    pairs = []
    for key, entry in sorted(candidates.items()):
        owner = key[1]
        present = sorted(cone_leaves(netlist, [endpoint["net"] for endpoint in entry["endpoints"]], copy_nets))
        outputs = [endpoint["q"] for endpoint in entry["endpoints"] if endpoint.get("q") is not None]
        for combination in range(others):
            if not entry["bad"] >> combination & 1:
                continue
            for state in range(1 << len(present)):
                fixed = {net: "1" if state >> position & 1 else "0" for position, net in enumerate(present)}
                pairs.append((key, combination, fixed, outputs))
    lanes = []
    for key, combination, fixed, outputs in pairs:
        owner = key[1]
        lanes.append(({**source_values(sources, owner, combination, "x"), **fixed}, [sources[owner]["net"]]))
        lanes.append(({**source_values(sources, owner, combination, sources[owner]["asserted"]), **fixed},
                      outputs))
    second = evaluate(netlist, lane_start(netlist, lanes), len(lanes)) if lanes else None

    hits, reloaded = {}, {}
    for pair, (key, combination, fixed, outputs) in enumerate(pairs):
        if key in hits:
            continue
        entry = candidates[key]
        marked_lane, asserted_lane = 2 * pair, 2 * pair + 1
        for endpoint in entry["endpoints"]:
            net = endpoint["net"]
            steered = second["mark"].get(net, 0) >> marked_lane & 1
            unsettled = (second["may0"].get(net, 0) & second["may1"].get(net, 0)) >> asserted_lane & 1
            if not (steered and unsettled):
                continue
            if endpoint["kind"] != "macro" and not second["mark"].get(net, 0) >> asserted_lane & 1:
                reloaded.setdefault(key, len(entry["endpoints"]))
                continue
            held = ", ".join(f"{netlist.label(net)} {value}" for net, value in sorted(fixed.items()))
            hits[key] = {"bits": [item["name"] for item in entry["endpoints"]], "clock": entry["clock"],
                         "kind": endpoint["kind"], "src": endpoint.get("src", ""), "combination": combination,
                         "held": held, "path": trace_path(netlist, second, sources[key[1]]["net"], net,
                                                          marked_lane)}
            reloaded.pop(key, None)
            break
    for key, entry in candidates.items():
        if key not in hits and key not in reloaded:
            cleared[key] = cleared.get(key, 0) + len(entry["endpoints"])
    return hits, crossings, same_clock, cleared, reloaded, copies


def bit_range(names):
    indices = sorted(int(match[1]) for name in names if (match := re.search(r"\[(\d+)\]$", name)))
    if not indices:
        return ""
    if len(indices) == indices[-1] - indices[0] + 1:
        return f"[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"[{indices[0]}]"
    return f"[{len(indices)} bits]"


# ==============================================================
# Report
# ==============================================================

def main():
    parser = argparse.ArgumentParser(description="registers steered but not cleared by asynchronously asserted resets")
    parser.add_argument("--source", action="append", default=[], metavar="DESIGN_FILE=COPY",
                        help="elaborate COPY in place of a file of design.json")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    replacements = {}
    for item in arguments.source:
        original, _, copy = item.partition("=")
        if not copy or not os.path.isfile(copy):
            raise SystemExit(f"--source {item}: no such copy")
        replacements[original] = copy
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "reset_steering.rpt")
    if os.path.exists(report_path):
        os.remove(report_path)

    start = time.monotonic()
    files = design_files(replacements)
    netlist = Netlist(elaborate(files, arguments.out, arguments.timeout))
    elaborated = time.monotonic() - start
    sources = reset_sources(netlist)
    second = second_level(netlist, sources)
    sources += second
    if len(sources) > 12:
        raise SystemExit(f"{len(sources)} sources are too many to combine; restrict the second level")
    hits, crossings, copies, cleared, reloaded, registered = judge(netlist, sources)
    stop = {source["net"] for source in sources}
    seconds = time.monotonic() - start

    lines = ["Reset steering check", "====================", ""]
    for original, copy in sorted(replacements.items()):
        lines.append(f"{original}: copy {copy}")
    lines.append(f"Elaborated {len(netlist.gates)} gates and {len(netlist.endpoints)} register and macro "
                 f"inputs in {elaborated:.0f} s, judged in {seconds - elaborated:.0f} s")
    lines.append(f"Asynchronous flops: {len(netlist.async_flops)}, of which {len(second)} have a set or clear "
                 "driven by a synchronizer output (second-level sources)")
    lines.append("")
    lines.append("Sources")
    lines.append("-------")
    lines.append("")
    for source in sources:
        lines.append(f"  {source['name']:<34} {source['alias'] or '':<28} {source['clock']:<10} "
                     f"level {source['level']}")
    lines.append("")

    lines.append("Registered copies")
    lines.append("-----------------")
    lines.append("")
    for copy in registered:
        lines.append(f"  {copy['name']:<40} of {sources[copy['of']]['alias'] or sources[copy['of']]['name']}")
    if not registered:
        lines.append("  none")
    lines.append("")

    lines.append("Steered but not cleared")
    lines.append("-----------------------")
    lines.append("")
    for (name, index), entry in sorted(hits.items(), key=lambda item: (item[0][0], item[0][1])):
        source = sources[index]
        owner = source["alias"] or source["name"]
        lines.append(f"HIT {name}{bit_range(entry['bits'])} ({entry['clock']}, {entry['kind']}) "
                     f"steered by {owner} ({source['clock']})")
        if entry["src"]:
            place = entry["src"].split("|")[0]
            if place.startswith(".."):
                place = os.path.normpath(os.path.join(ROOT, place))
            lines.append(f"    at {place}")
        lines.append(f"    {combination_text(sources, index, entry['combination'])}"
                     + (f", copies {entry['held']}" if entry["held"] else ""))
        lines.append(f"    path {entry['path']}")
    if not hits:
        lines.append("  none")
    lines.append("")

    lines.append("Crossings into synchronizers of another clock")
    lines.append("----------------------------------------------")
    lines.append("")
    for (synchronizer, index), entry in sorted(crossings.items()):
        source = sources[index]
        lines.append(f"CROSSING {synchronizer} ({entry['clock']}) reached by {source['alias'] or source['name']} "
                     f"({source['clock']})")
        for net in sorted(set(entry["nets"])):
            found, gates = cone_sources(netlist, net, stop)
            lines.append(f"    {netlist.label(net)} = {expression(netlist, net, stop)}")
            lines.append(f"        sources {', '.join(found)} ({gates} gates)")
    if not crossings:
        lines.append("  none")
    lines.append("")

    lines.append("Synchronizers of the same clock reached (registered copies)")
    lines.append("-----------------------------------------------------------")
    lines.append("")
    for (synchronizer, index), clock in sorted(copies.items()):
        source = sources[index]
        lines.append(f"  {synchronizer} ({clock}) from {source['alias'] or source['name']}")
    if not copies:
        lines.append("  none")
    lines.append("")

    lines.append("Registers steered by each source and cleared, or reloaded from other registers")
    lines.append("-------------------------------------------------------------------------------")
    lines.append("")
    for index, source in enumerate(sources):
        lines.append(f"  {source['alias'] or source['name']:<28} "
                     f"cleared {sum(1 for _, owner in cleared if owner == index):>4} registers "
                     f"{sum(count for (_, owner), count in cleared.items() if owner == index):>6} bits, "
                     f"reloaded {sum(1 for _, owner in reloaded if owner == index):>4} registers "
                     f"{sum(count for (_, owner), count in reloaded.items() if owner == index):>6} bits")
    lines.append("")
    lines.append("Reloaded registers")
    lines.append("------------------")
    lines.append("")
    for (name, index), count in sorted(reloaded.items()):
        lines.append(f"  RELOADED {name} ({count} bits) by {sources[index]['alias'] or sources[index]['name']}")
    if not reloaded:
        lines.append("  none")
    lines.append("")

    # A source that reaches no register at all points at a broken
    # elaboration rather than a clean design
    problems = []
    for index, source in enumerate(sources):
        reached = list(cleared) + list(reloaded) + list(hits) + list(crossings) + list(copies)
        if not any(owner == index for _, owner in reached):
            problems.append(f"{source['alias'] or source['name']} reaches no register")
    for problem in problems:
        lines.append(f"PROBLEM {problem}")

    bits = sum(len(entry["bits"]) for entry in hits.values())
    lines.append(f"{len(hits)} registers ({bits} bits) steered but not cleared, {len(crossings)} crossings")
    passed = not hits and not problems
    lines.append(f"RESET STEERING {'PASS' if passed else 'FAIL'}")

    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

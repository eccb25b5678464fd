#!/usr/bin/env python3
# ==============================================================
# mutant_equivalence.py   proves surviving mutants equivalent from reset
# ==============================================================

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CELL_MODELS = ["tb/cells/asap7_cells.sv"]
MACRO_MODELS = ["models/fakeram7_128x64.v", "models/fakeram7_256x256.v",
                "models/fakeram_256x64.v", "models/fakeregfile_64x64.v"]

# ==============================================================
# Mutants
# ==============================================================

# Each mutant is one text edit on one line of the RTL. The scope is the
# smallest module that holds the mutation and every reader of it. Resets are
# held at their active level at start, and holds are the functional mode's
# fixed inputs.
MUTANTS = {
    "12": {
        "file": "rtl/tsa_clocks.sv",
        "line": 93,
        "old": "!want_lo && !lo_seen)",
        "new": "!want_lo && !1'b0)",
        "scope": "tsa_clocks",
        "clocks": ["clk_hi", "clk_lo", "clk_emu", "pclk", "scan_clk"],
        "resets": {"presetn": 0},
        "holds": {"scan_mode": 0},
        "change": "u_clocks.u_gfm_lo_seen.data_out stuck at 0 in the first term of settled",
    },
    "12-long": {
        "file": "rtl/tsa_clocks.sv",
        "line": 93,
        "old": "!want_lo && !lo_seen)",
        "new": "!want_lo && !1'b0)",
        "scope": "tsa_clocks",
        "clocks": ["clk_hi", "clk_lo", "clk_emu", "pclk", "scan_clk"],
        "resets": {"presetn": 0},
        "holds": {"scan_mode": 0},
        "long_resets": True,
        "change": "as 12, with every presetn pulse held as long as the first",
    },
    "5": {
        "file": "rtl/tsa_emu_bridge.sv",
        "line": 233,
        "old": "binary_to_gray(rx_boundary_next);",
        "new": "binary_to_gray(rx_boundary_next) ^ 8'h20;",
        "scope": "bridge_scope",
        "clocks": ["clk_core", "clk_link"],
        "resets": {"rst_core_n": 0, "rst_emu_n": 0},
        "holds": {"scan_mode": 0},
        "change": "bit 5 of rx_write_gray inverted while link_reset holds",
    },
    "5-cut": {
        "file": "rtl/tsa_emu_bridge.sv",
        "line": 233,
        "old": "binary_to_gray(rx_boundary_next);",
        "new": "binary_to_gray(rx_boundary_next) ^ 8'h20;",
        "scope": "bridge_scope",
        "clocks": ["clk_core", "clk_link"],
        "resets": {"rst_core_n": 0, "rst_emu_n": 0},
        "holds": {"scan_mode": 0},
        "cut": ["fakeregfile_64x64"],
        "change": "as 5, with the four FIFO macros cut",
    },
    # Control: a term that is decided only after a completed switch to clk_lo.
    # Under the assumptions of 12-long it must be found different, so the
    # script fails on it.
    "control": {
        "file": "rtl/tsa_clocks.sv",
        "line": 94,
        "old": "want_lo && lo_seen);",
        "new": "want_lo && 1'b0);",
        "scope": "tsa_clocks",
        "clocks": ["clk_hi", "clk_lo", "clk_emu", "pclk", "scan_clk"],
        "resets": {"presetn": 0},
        "holds": {"scan_mode": 0},
        "long_resets": True,
        "change": "lo_seen stuck at 0 in the second term of settled (not a survivor)",
    },
}

# Resets are held at start for three rounds, in each of which every clock
# toggles at least four times. One round does not flush a chain of
# synchronizers across two clocks, because a free clock may stop while the
# other runs.
RESET_TOGGLES = 4
RESET_ROUNDS = 3

# The bridge's resets come from their synchronizers, whose timing the proof
# must keep, so the bridge is taken with them
SCOPES = {
    "bridge_scope": """module bridge_scope (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         scan_mode,
  input  logic         rst_core_n,
  input  logic         rst_emu_n,
  input  logic         to_link_valid,
  output logic         to_link_ready,
  input  logic [255:0] to_link_data,
  input  logic         to_link_two,
  input  logic         to_link_end,
  output logic         from_link_valid,
  input  logic         from_link_ready,
  output logic [255:0] from_link_data,
  output logic         from_link_two,
  output logic [1:0]   from_link_kind,
  output logic [6:0]   sent_end_report,
  input  logic [127:0] emu_rx_data,
  input  logic         emu_rx_valid,
  output logic         emu_rx_credit,
  output logic [127:0] emu_tx_data,
  output logic         emu_tx_valid,
  input  logic         emu_tx_credit
);
  logic core_reset, link_reset, link_reset_core;
  tsa_resets u_resets (
    .clk_core (clk_core), .clk_ft (1'b0), .clk_link (clk_link), .clk_apb (1'b0),
    .scan_mode (scan_mode), .rst_core_n (rst_core_n), .rst_ft_n (1'b0), .rst_emu_n (rst_emu_n),
    .presetn (1'b0), .core_reset (core_reset), .ft_reset (), .link_reset (link_reset),
    .apb_reset (), .link_reset_core (link_reset_core), .core_reset_apb (), .link_reset_apb ());
  tsa_emu_bridge u_emu_bridge (.*);
endmodule
""",
}

# ==============================================================
# Steps
# ==============================================================


def run(command, log, cwd, timeout=None):
    # The prover starts engines of its own, so the whole group is stopped on
    # a time-out
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["files"]


def apply_mutation(name, mutant, folder):
    source = os.path.join(ROOT, mutant["file"])
    with open(source) as handle:
        lines = handle.readlines()
    line = lines[mutant["line"] - 1]
    if line.count(mutant["old"]) != 1:
        raise SystemExit(f"mutant {name}: '{mutant['old']}' is not found exactly once on "
                         f"{mutant['file']}:{mutant['line']}")
    lines[mutant["line"] - 1] = line.replace(mutant["old"], mutant["new"])
    target = os.path.join(folder, os.path.basename(mutant["file"]))
    with open(target, "w") as handle:
        handle.writelines(lines)
    return target


def flatten_script(models, boxes, files, scope, rename, output):
    # The cell models have flops with both an asynchronous set and clear,
    # which the SystemVerilog reader does not take, so they are read first.
    # A cut macro stays a box, whose outputs become inputs shared by both
    # copies in the miter and whose inputs become compared outputs.
    lines = ["read_verilog -sv " + " ".join(models)]
    lines += [f"read_verilog -lib {path}" for path in boxes.values()]
    lines += [
        f"read_slang --top {scope} --single-unit --ignore-timing --ignore-assertions " + " ".join(files),
        f"hierarchy -top {scope}",
        "proc",
        "flatten",
    ]
    lines += [f"expose -evert {scope}/t:{name}" for name in boxes]
    lines += [
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"rename {scope} {rename}",
        f"write_rtlil {output}",
        "",
    ]
    return "\n".join(lines)


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def wrapper(ports, clocks, resets, holds, long_resets):
    inputs = [port for port in ports if port["direction"] == "input"]
    lines = ["module eq_top ("]
    lines.append(",\n".join(f"  input wire [{port['width'] - 1}:0] {identifier(port['name'])}"
                             for port in inputs))
    lines.append(");")

    # A round ends once every clock has toggled RESET_TOGGLES times in it
    done = " && ".join(f"{clock}_toggles >= 4'd{RESET_TOGGLES}" for clock in clocks)
    lines.append("  reg [1:0] round = 2'd0;")
    lines.append(f"  wire round_done = {done};")
    lines.append(f"  always @($global_clock)")
    if long_resets:
        active = " || ".join(f"in_{reset} == 1'b{level}" for reset, level in resets.items())
        lines.append(f"    if (round == 2'd{RESET_ROUNDS} && ({active})) round <= 2'd0; else")
    lines.append(f"    if (round_done && round != 2'd{RESET_ROUNDS}) round <= round + 2'd1;")
    for clock in clocks:
        lines.append(f"  reg {clock}_past = 1'b0;")
        lines.append(f"  reg [3:0] {clock}_toggles = 4'd0;")
        lines.append("  always @($global_clock) begin")
        lines.append(f"    {clock}_past <= in_{clock};")
        lines.append(f"    if (round_done) {clock}_toggles <= 4'd0;")
        lines.append(f"    else if (in_{clock} != {clock}_past && {clock}_toggles != 4'd15)")
        lines.append(f"      {clock}_toggles <= {clock}_toggles + 4'd1;")
        lines.append("  end")
    for reset, level in resets.items():
        lines.append(f"  always @* if (round != 2'd{RESET_ROUNDS}) assume (in_{reset} == 1'b{level});")
    for name, level in holds.items():
        lines.append(f"  always @* assume (in_{name} == 1'b{level});")

    lines.append("  wire trigger;")
    connections = [f".{identifier(port['name'])}({identifier(port['name'])})" for port in inputs]
    connections.append(".trigger(trigger)")
    lines.append("  miter u_miter (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(name, mutant, out, timeout):
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # Gold and mutated copies, flattened
    mutated = apply_mutation(name, mutant, folder)
    boxes = {name: os.path.join(ROOT, f"models/{name}.v") for name in mutant.get("cut", [])}
    models = [os.path.join(ROOT, path) for path in CELL_MODELS + MACRO_MODELS
              if os.path.join(ROOT, path) not in boxes.values()]
    gold_files = [os.path.join(ROOT, path) for path in rtl_files()]
    gate_files = [mutated if path == mutant["file"] else os.path.join(ROOT, path) for path in rtl_files()]
    if mutant["scope"] in SCOPES:
        scope_file = os.path.join(folder, mutant["scope"] + ".sv")
        with open(scope_file, "w") as handle:
            handle.write(SCOPES[mutant["scope"]])
        gold_files.append(scope_file)
        gate_files.append(scope_file)
    for role, files in (("gold", gold_files), ("gate", gate_files)):
        script = os.path.join(folder, f"{role}.ys")
        with open(script, "w") as handle:
            handle.write(flatten_script(models, boxes, files, mutant["scope"], role, f"{role}.il"))
        status = run(["yosys", "-q", "-s", script], os.path.join(folder, f"{role}.log"), folder)
        if status != 0:
            return "error", f"{role} did not elaborate (see {role}.log)"

    # Miter with every register starting at zero
    script = os.path.join(folder, "miter.ys")
    with open(script, "w") as handle:
        handle.write("\n".join([
            "read_rtlil gold.il",
            "read_rtlil gate.il",
            "miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter",
            "hierarchy -top miter",
            "zinit -all",
            "write_rtlil miter.il",
            "write_json miter.json",
            "",
        ]))
    if run(["yosys", "-q", "-s", script], os.path.join(folder, "miter.log"), folder) != 0:
        return "error", "the miter was not built (see miter.log)"
    with open(os.path.join(folder, "miter.json")) as handle:
        module = json.load(handle)["modules"]["miter"]
    ports = [{"name": port, "direction": info["direction"], "width": len(info["bits"])}
             for port, info in module["ports"].items() if port != "trigger"]
    missing = [name for name in list(mutant["resets"]) + mutant["clocks"]
               if f"in_{name}" not in module["ports"]]
    if missing:
        return "error", f"no input {missing} in {mutant['scope']}"
    with open(os.path.join(folder, "eq_top.sv"), "w") as handle:
        handle.write(wrapper(ports, mutant["clocks"], mutant["resets"], mutant.get("holds", {}),
                             mutant.get("long_resets", False)))

    # Unbounded proof, clocks as free inputs
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write("\n".join([
            "[options]",
            "mode prove",
            "multiclock on",
            f"timeout {timeout}",
            "",
            "[engines]",
            "abc pdr",
            "",
            "[script]",
            "read_rtlil miter.il",
            "read_verilog -formal eq_top.sv",
            "prep -top eq_top",
            "",
            "[files]",
            "miter.il",
            "eq_top.sv",
            "",
        ]))
    started = time.time()
    status = run(["sby", "-f", "proof.sby"], os.path.join(folder, "proof.log"), folder, timeout + 120)
    seconds = time.time() - started
    if status is None:
        return "undecided", f"no answer within {timeout} s"
    with open(os.path.join(folder, "proof.log")) as handle:
        text = handle.read()
    if re.search(r"DONE \(PASS", text):
        return "equivalent", f"proved in {seconds:.0f} s"
    if re.search(r"DONE \(FAIL", text):
        return "different", f"counterexample in {seconds:.0f} s (proof/engine_0/trace.vcd)"
    if re.search(r"DONE \(TIMEOUT", text):
        return "undecided", f"no answer within {timeout} s"
    return "undecided", f"sby ended with status {status} and no verdict"


def main():
    parser = argparse.ArgumentParser(description="Sequential equivalence of mutants from reset")
    parser.add_argument("names", nargs="*", default=["12", "5"])
    parser.add_argument("--out", default="build/mutant_equivalence")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    failed = 0
    for name in arguments.names:
        if name not in MUTANTS:
            raise SystemExit(f"unknown mutant {name}")
        mutant = MUTANTS[name]
        verdict, detail = prove(name, mutant, out, arguments.timeout)
        ok = verdict == "equivalent"
        if not ok:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  mutant {name} ({mutant['change']}): {verdict}, {detail}",
              flush=True)
    print(f"{len(arguments.names) - failed} proved, {failed} not proved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

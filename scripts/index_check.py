#!/usr/bin/env python3
# ==============================================================
# index_check.py   main bench with the array index checks bound
# ==============================================================

import argparse
import os
import re
import sys

import simulation

# Instance of each check and the array it guards
CHECKS = {"u_beat_index_check": "type_image", "u_spill_index_check": "spill_crc"}
COUNT = re.compile(r"^CHECK \S+\.(u_\w+) judged (\d+), (\d+) at the last entry, (\d+) errors$")
ERROR = re.compile(r"\.(u_beat_index_check|u_spill_index_check): ((?:type_image|spill_crc) read .+)$")
DEFAULT_RUNS = ["workload", "ordering", "tx_windows"]


def sources(arguments):
    replaced = {"rtl/tsa_resp_gen.sv": arguments.resp_gen, "rtl/tsa_tx_sched.sv": arguments.tx_sched}
    files = []
    for path in simulation.rtl_sources():
        relative = os.path.relpath(path, simulation.ROOT)
        files.append(replaced.get(relative) or path)
    bench = simulation.design()["bench"]["files"]
    files += [os.path.join(simulation.ROOT, name) for name in bench]
    files.append(simulation.tb_path("tsa_index_checks.sv"))
    return files


def run(test, arguments):
    period = simulation.clock_period_ns("clk_hi")
    plusargs = [f"+test={test}", f"+period_ns={period:g}"]
    status, text, seconds = simulation.simulate("rtl", sources(arguments), "tsa_tb", plusargs,
                                                arguments.out, f"tsa_tb_{test}", timeout_s=600)
    result = {"test": test, "status": status, "seconds": seconds, "counts": {}, "errors": {},
              "problems": []}
    verdict = ""
    for line in text.splitlines():
        line = line.strip()
        if match := COUNT.match(line):
            result["counts"][match[1]] = tuple(int(value) for value in match.group(2, 3, 4))
        elif match := ERROR.search(line):
            result["errors"].setdefault(match[1], match[2])
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line

    if status is None:
        result["problems"].append("the simulation timed out")
    elif status != 0:
        result["problems"].append(f"the simulator exited with status {status}")
    for instance, array in CHECKS.items():
        if instance not in result["counts"]:
            result["problems"].append(f"no count of the {array} check in the log")
            continue
        judged, at_limit, errors = result["counts"][instance]
        if judged == 0:
            result["problems"].append(f"the {array} check judged no read")
        elif at_limit == 0:
            result["problems"].append(f"the {array} check judged no read of the last entry")
        if errors:
            result["problems"].append(f"the {array} check failed {errors} of {judged} reads")
    if verdict != "BENCH PASS":
        result["problems"].append(f"the testbench reported {verdict or 'no verdict'}")
    result["passed"] = not result["problems"]
    return result


def main():
    parser = argparse.ArgumentParser(description="main bench runs with the array index checks")
    parser.add_argument("--runs", nargs="+", default=DEFAULT_RUNS)
    parser.add_argument("--resp-gen", help="copy of tsa_resp_gen.sv to build instead")
    parser.add_argument("--tx-sched", help="copy of tsa_tx_sched.sv to build instead")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    results = [run(test, arguments) for test in arguments.runs]

    lines = ["Array index checks", "==================", ""]
    lines.append(f"tsa_resp_gen: {arguments.resp_gen or 'RTL'}")
    lines.append(f"tsa_tx_sched: {arguments.tx_sched or 'RTL'}")
    lines.append("")
    lines.append("Reads judged / of them at the last entry / errors, by run. A read is judged")
    lines.append("at each edge where its value is loaded into a register.")
    lines.append("")
    header = f"{'Run':<14}" + "".join(f"{array:>22}" for array in CHECKS.values()) + f"{'seconds':>10}"
    lines.append(header)
    lines.append("-" * len(header))
    for result in results:
        row = f"{result['test']:<14}"
        for instance in CHECKS:
            counts = result["counts"].get(instance)
            row += f"{' / '.join(str(value) for value in counts) if counts else 'none':>22}"
        lines.append(row + f"{result['seconds']:>10.1f}")
    lines.append("")
    for result in results:
        lines.append(f"Run {result['test']}: {'PASS' if result['passed'] else 'FAIL'}")
        for problem in result["problems"]:
            lines.append(f"  {problem}")
        for instance, message in sorted(result["errors"].items()):
            lines.append(f"  first error of {instance}: {message}")
    passed = all(result["passed"] for result in results)
    lines.append("")
    lines.append(f"INDEX CHECK {'PASS' if passed else 'FAIL'}")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "index_check.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

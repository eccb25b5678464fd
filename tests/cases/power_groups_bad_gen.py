#!/usr/bin/env python3
# ==============================================================
# power_groups_bad_gen.py   sign-off power with one row changed
# ==============================================================

"""Copies sign-off's power rows and figures, with the largest flip-flop
row doubled, so that the groups no longer add up to power_mw."""

import argparse
import os
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("signoff")
parser.add_argument("out")
args = parser.parse_args()

os.makedirs(f"{args.out}/power", exist_ok=True)
shutil.copy(f"{args.signoff}/report.json", f"{args.out}/report.json")
rows = open(f"{args.signoff}/power/instances.tsv").read().splitlines()
header = rows[0].split("\t")
total = header.index("total_w")
flops = [number for number, row in enumerate(rows[1:], start=1) if row.split("\t")[1].startswith("SDFH")]
largest = max(flops, key=lambda number: float(rows[number].split("\t")[total]))
fields = rows[largest].split("\t")
fields[total] = repr(2.0 * float(fields[total]) + 1e-4)
rows[largest] = "\t".join(fields)
open(f"{args.out}/power/instances.tsv", "w").write("\n".join(rows) + "\n")

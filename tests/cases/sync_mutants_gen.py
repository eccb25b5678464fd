#!/usr/bin/env python3
# ==============================================================
# sync_mutants_gen.py   faulty copies of the synchronizer wrappers
# ==============================================================

"""Writes a copy of a synchronizer wrapper with one fault, for the
synchronizer unit check, which must fail on it.

  falling-stage2  tsa_sync.sv with u_stage2 on the falling edge, so that
                  the synchronizer acts as one stage on the falling edge
  one-stage       tsa_reset_sync.sv without u_stage2, so that reset is
                  released after one rising edge
"""

import re
import sys

STAGE2_RISING = "    DFFHQNx1_ASAP7_75t_SL u_stage2 ("
STAGE2_FALLING = "    DFFLQNx1_ASAP7_75t_SL u_stage2 ("
RESET_STAGE2 = re.compile(r"^  DFFASRHQNx1_ASAP7_75t_SL u_stage2 \(\n(?:    .*\n)+?  \);\n", re.M)


def falling_stage2(text):
    if text.count(STAGE2_RISING) != 1:
        sys.exit("expected one rising-edge u_stage2 cell in tsa_sync.sv")
    return text.replace(STAGE2_RISING, STAGE2_FALLING), "copy with u_stage2 on the falling edge"


def one_stage(text):
    text, count = RESET_STAGE2.subn("  assign released = ~stage1_n;\n", text)
    if count != 1:
        sys.exit("expected one u_stage2 cell in tsa_reset_sync.sv")
    return text, "copy with one stage only"


MUTANTS = {"falling-stage2": falling_stage2, "one-stage": one_stage}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: sync_mutants_gen.py {{{','.join(MUTANTS)}}} WRAPPER.sv")
    with open(sys.argv[2]) as handle:
        text = handle.read()
    text, description = MUTANTS[sys.argv[1]](text)
    text, count = re.subn(r"^(// \S+\.sv   ).*$", lambda match: match[1] + description, text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{sys.argv[2]}: no banner")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

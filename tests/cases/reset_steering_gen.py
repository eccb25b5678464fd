#!/usr/bin/env python3
# ==============================================================
# reset_steering_gen.py   copies with one reset steering hazard back
# ==============================================================

"""Writes a copy of an RTL file with one hazard of an asynchronously
asserted reset put back, for the reset steering check, which must fail
on it.

  write-open  tsa_emu_bridge.sv with the transmit writer opened and closed
              by link_reset_core itself, so that it steers tx_write_pointer
              and tx_write_gray
  handshake   tsa_regs_core.sv with the request handshake reset by
              core_reset itself, so that it steers state and acknowledge
"""

import re
import sys

MUTANTS = {
    "write-open": ("  assign tx_write_open = !link_reset_core_late && ",
                   "  assign tx_write_open = !link_reset_core && ",
                   "copy with the writer gated by link_reset_core"),
    "handshake": ("    if (handshake_reset) begin\n      abandoned ",
                  "    if (core_reset) begin\n      abandoned ",
                  "copy with the handshake reset by core_reset"),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: reset_steering_gen.py {{{','.join(MUTANTS)}}} FILE.sv")
    old, new, description = MUTANTS[sys.argv[1]]
    with open(sys.argv[2]) as handle:
        text = handle.read()
    if text.count(old) != 1:
        sys.exit(f"{sys.argv[2]}: expected the line to change once")
    text = text.replace(old, new)
    text, count = re.subn(r"^(// \S+\.sv   ).*$", lambda match: match[1] + description, text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{sys.argv[2]}: no banner")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================
# index_mutants_gen.py   copies with an array index let run on
# ==============================================================

"""Writes a copy of an RTL file in which one array index can pass the end
of its array, for the index check, which must fail on it.

  beat-final-3     tsa_resp_gen.sv with beat_final 3 for a three-beat
                   response, so that beat_index reaches 3 and type_image
                   is read past its entry 2
  spill-shift-up   tsa_tx_sched.sv with spill_shift one larger, so that
                   the last byte of a spill is read from spill_crc bits
                   39:32
"""

import re
import sys

BEAT_FINAL = "  assign beat_final = (selected_length > 11'd64) ? 2'd2 : 2'd1;\n"
SPILL_SHIFT = "      spill_shift <= 5'(6'd32 - message_bytes);\n"


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"expected one line of {what}")
    return text.replace(old, new)


def beat_final_3(text):
    text = replace_once(text, BEAT_FINAL, BEAT_FINAL.replace("2'd2", "2'd3"),
                        "beat_final in tsa_resp_gen.sv")
    return text, "copy with beat_final 3 for long responses"


def spill_shift_up(text):
    text = replace_once(text, SPILL_SHIFT, SPILL_SHIFT.replace("6'd32", "6'd33"),
                        "spill_shift in tsa_tx_sched.sv")
    return text, "copy with spill_shift one larger"


MUTANTS = {"beat-final-3": beat_final_3, "spill-shift-up": spill_shift_up}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: index_mutants_gen.py {{{','.join(MUTANTS)}}} FILE.sv")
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

#!/usr/bin/env python3
# ==============================================================
# handoff_shift_port_case_gen.py   SHIFT copy with scan_en held at the port
# ==============================================================

# Writes a hand-off copy of SHIFT that holds scan_en at 1 on the port,
# as the mode did before, so that the clock gates' SE pins are
# constant and OpenSTA leaves the gated registers unclocked.

import re
import sys

text = open(sys.argv[1]).read()
changed, count = re.subn(r"^set_case_analysis 1 \$scan_enables$", "set_case_analysis 1 [get_ports scan_en]",
                         text, flags=re.M)
if count != 1:
    sys.exit(f"expected one case on the scan enables in {sys.argv[1]}, found {count}")
sys.stdout.write(changed)

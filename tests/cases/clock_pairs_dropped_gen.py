#!/usr/bin/env python3
# ==============================================================
# clock_pairs_dropped_gen.py   FUNC_LO constraints without one bound
# ==============================================================

# Writes the FUNC_LO SDC without the bound on the scan link from
# clk_core to clk_hi, which leaves that pair timed as synchronous.

import re
import sys

text = open(sys.argv[1]).read()
dropped, count = re.subn(r"^\s*clk_core\s+clk_hi\s*\n", "", text, flags=re.M)
if count != 1:
    sys.exit(f"expected one clk_core to clk_hi pair in {sys.argv[1]}, found {count}")
sys.stdout.write(dropped)

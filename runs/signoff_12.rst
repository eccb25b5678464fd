==============================================================
signoff_12   record run on route_16
==============================================================

1 Run
=====

``make THREADS=8 SIGNOFF_JOBS=8 signoff SIGNOFF_ARGS=--record`` on a clean
clone of commit 06e8110 with the lock beside it, from 04:11 to 06:29. The
flow built route_16 again from synthesis to GDS, with the same final netlist
as the working build (SHA-256 b78f144d...), and the 26 project checks passed.
The sign-off command then took 4,808 s and ended in::

    SIGNOFF FAIL tsa (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make power-groups`` and its case passed. runs/signoff.csv was not taken
from this run.

2 Gate-level simulation
=======================

gatesim passed all twelve runs on the synthesized netlist and failed five on
the final netlist, each from random start 2 only:

::

   fail final/test=workload: fails from seed2: BENCH FAIL, after: ERROR 43.138 ns: mac_rx_tready low outside a core reset
   (the same for errors, reads, ordering and clock_switch)

The testbench releases all four resets together at 40 ns. clk_core has no
edge while presetn is low, so the core's synchronous resets had not acted
yet, and mac_rx_tready still held the register's first value, which was 1
from that start. The testbench took it as the end of the core reset, and the
port fell at the first clk_core edges when the reset acted. The interface
specification (Table 9) has mac_rx_tready and mac_tx_tvalid low while
rst_core_n is asserted, which the design met only once clk_core ran.
Commit 2e4700c holds both ports low from the reset's asynchronous assertion
(route_17). The rest of each failing run passed, with the figures of the
other starts.

3 Other checks
==============

.. table:: Table 1. Checks of signoff_12

   ============  ======  ========  ====================================================
   Check         Result  Items     Main figure
   ============  ======  ========  ====================================================
   lock          pass    3 of 3
   design        pass    14 of 14
   bench         pass    19 of 19  12 runs, ACK latency 12 cycles on the workload
   coverage      pass    5 of 5    lines 99.3%, branches 98.6%
   mutants       pass    2 of 2    survivors 9, 12, 27 (all) and 95, 108, 109 (control)
   gatesim       fail    19 of 24  five final-netlist runs from start 2
   size          pass    2 of 2    84,875 synthesized cells
   equiv         pass    6 of 6
   rtl           pass    7 of 7
   structure     pass    7 of 7
   crossings     pass    18 of 18
   placement     pass    4 of 4    96,805 placed cells
   macros        pass    19 of 19
   grid          pass    7 of 7
   routing       pass    6 of 6
   power         pass    7 of 7    89.7 mW on the workload (estimate)
   ir            pass    2 of 2    1.72%, 12.1 mV
   drc           pass    3 of 3    118 of 588 windows
   lvs           pass    7 of 7
   corners       pass    14 of 14
   parasitics    pass    3 of 3
   slack         pass    63 of 63  setup +55.0 ps, hold +8.4 ps (worst of all)
   clocks        pass    36 of 36  clock skew 49.0 ps, port skew 17.4 ps
   electrical    pass    19 of 19
   sdc           pass    33 of 33
   constrained   pass    26 of 26
   exceptions    pass    3 of 3
   goals         pass    9 of 9    die 56,308 um2
   ============  ======  ========  ====================================================

Mutant 27 (bit 1 of QP 151's deadline age stuck at 1 in the count's
saturation test) survived the first form of held_deadlines, which held only
QPs 0, 8, ..., 232. The case now holds every QP once (verification plan,
Section 22), and the mutant's command fails with it.

4 Not checked
=============

The release bars were not applied. The drop and power figures rest on
typical-only SRAM views and the stated macro power, so they are estimates.

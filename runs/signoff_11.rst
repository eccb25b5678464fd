==============================================================
signoff_11   record run on route_15
==============================================================

1 Run
=====

``signoff run signoff/tsa.toml -j 8 --out build/signoff/tsa --record`` in the
clean clone of signoff_10 (runs/signoff_10.rst), brought to commit 3bd9f74,
which changes only the project's model of the QP record macros against the
layout's commit 4d3d8d2. The layout, hand-off views and the 26 project checks
are those that signoff_10 built and passed in the same clone. The command ran
from 00:40 to 02:00, and ``make power-groups`` and its case then passed.
runs/signoff.csv holds the figures that it recorded.

2 Verdict
=========

The last line of the run::

    SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Table 1 lists every check that judged something.

.. table:: Table 1. Checks of signoff_11

   ============  ======  ========  ====================================================
   Check         Result  Items     Main figure
   ============  ======  ========  ====================================================
   lock          pass    3 of 3
   design        pass    14 of 14
   bench         pass    19 of 19  12 runs, ACK latency 12 cycles on the workload
   coverage      pass    5 of 5
   mutants       pass    2 of 2    survivors 3, 9, 12 (all) and 95, 108, 109 (control)
   gatesim       pass    24 of 24
   size          pass    2 of 2    77,826 synthesized cells
   equiv         pass    6 of 6
   rtl           pass    7 of 7
   structure     pass    7 of 7    109 listed lockup latches
   crossings     pass    18 of 18
   placement     pass    4 of 4    90,017 placed cells
   macros        pass    19 of 19
   grid          pass    7 of 7
   routing       pass    6 of 6
   power         pass    7 of 7    89.0 mW on the workload (estimate)
   ir            pass    2 of 2    1.73%, 12.1 mV (VDD)
   drc           pass    3 of 3    118 of 588 windows
   lvs           pass    7 of 7
   corners       pass    14 of 14
   parasitics    pass    3 of 3
   slack         pass    63 of 63  setup +54.0 ps, hold +6.4 ps (worst of all)
   clocks        pass    36 of 36  clock skew 53.0 ps, port skew 20.2 ps
   electrical    pass    19 of 19
   sdc           pass    33 of 33
   constrained   pass    26 of 26
   exceptions    pass    3 of 3
   goals         pass    9 of 9    die 56,308 um2
   ============  ======  ========  ====================================================

Worst slack in ps, over all path groups:

.. table:: Table 2. Worst slack of signoff_11

   =======  ========  ========  ========  =======  =======  =======
   Mode     Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
   =======  ========  ========  ========  =======  =======  =======
   FUNC_HI  +54.0     +216.2    +268.5    +18.2    +12.9    +6.4
   FUNC_LO  +120.9    +216.2    +268.5    +18.2    +12.9    +6.4
   SHIFT    +730.1    +807.8    +850.3    +8.6     +7.7     +6.4
   =======  ========  ========  ========  =======  =======  =======

3 Against signoff_9
===================

.. table:: Table 3. signoff_9 and signoff_11

   ==============================  ==================  ==================
   Figure                          signoff_9           signoff_11
                                   (route_14)          (route_15)
   ==============================  ==================  ==================
   Placed standard cells           99,396              90,017
   Synthesized cells               87,100              77,826
   Cell area, um2                  17,391.4            16,837.1
   Power on the workload, mW       93.7                89.0
   Clock tree, registers, macros,  10.3, 13.4, 64.0,   10.0, 8.9, 64.2,
   logic, mW                       5.9                 5.8
   Setup, SS, FUNC_HI, ps          +45.2               +54.0
   Setup, SS, FUNC_LO, ps          +92.7               +120.9
   Hold, FF, worst of all, ps      +6.3                +6.4
   Clock skew, port skew, ps       45.7, 18.0          53.0, 20.2
   Drop, worse rail                1.76%               1.73%
   Wire length, um                 1,239,058           1,204,460
   Verdict                         SIGNOFF PASS        SIGNOFF PASS
   ==============================  ==================  ==================

Register power fell from 13.4 to 8.9 mW because 600 more clock gates hold
the registers that left the reset branches.

4 Not checked
=============

Checks with nothing to judge: frozen, antenna, rebuilt, levels, faults. The
record check writes the figures and compares nothing in a recording run.
The drop and power figures rest on typical-only SRAM views and the stated
macro power, so they are estimates. The project checks were not run again
after the model change, since the layout is the same, and the release bars
were not applied.

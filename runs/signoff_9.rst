==============================================================
signoff_9   record run on route_14
==============================================================

1 Run
=====

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
f9feeb8, with the lock folder beside the clone, from 23:44. It built route_14
from synthesis to GDS, the hand-off views and the 23 project checks, all of
which passed, and from 00:24 to 02:50 ran the sign-off command with ``-j 4
--record``. ``make power-groups`` and its case then passed (plan, Table 18).
runs/signoff.csv holds the figures that the run recorded. The layout's
netlist is the same file as that of the first build of route_14
(runs/route_14.rst).

2 Verdict
=========

The last line of the run::

    SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Table 1 lists every check that judged something.

.. table:: Table 1. Checks of signoff_9

   ============  ======  ========  ====================================================
   Check         Result  Items     Main figure
   ============  ======  ========  ====================================================
   lock          pass    3 of 3
   design        pass    14 of 14
   bench         pass    18 of 18
   coverage      pass    5 of 5    lines 99.5%, branches 99.0%
   mutants       pass    2 of 2    86.7% of 30, control 85% of 20
   gatesim       pass    22 of 22
   size          pass    2 of 2    87,100 synthesized cells
   equiv         pass    6 of 6
   rtl           pass    7 of 7
   structure     pass    7 of 7
   crossings     pass    14 of 14  4,247 crossings
   placement     pass    4 of 4    99,396 placed cells
   macros        pass    19 of 19
   grid          pass    7 of 7
   routing       pass    6 of 6    0 violations
   power         pass    7 of 7    93.7 mW on the workload (estimate)
   ir            pass    2 of 2    1.76%, 12.3 mV
   drc           pass    3 of 3    0 violations
   lvs           pass    7 of 7
   corners       pass    14 of 14
   parasitics    pass    3 of 3
   slack         pass    63 of 63  setup +45.2 ps, hold +6.3 ps (worst of all)
   clocks        pass    36 of 36  clock skew 45.7 ps, port skew 18.0 ps
   electrical    pass    19 of 19
   sdc           pass    33 of 33
   constrained   pass    26 of 26
   exceptions    pass    3 of 3
   goals         pass    9 of 9    die 56,308 um2
   ============  ======  ========  ====================================================

Slack at every corner of every mode, worst over all path groups, in ps:

.. table:: Table 2. Worst slack of signoff_9

   =======  ============  ============  ============  =========  =========  =========
   Mode     Setup SS      Setup TT      Setup FF      Hold SS    Hold TT    Hold FF
   =======  ============  ============  ============  =========  =========  =========
   FUNC_HI  +45.2         +201.6        +264.3        +20.9      +11.5      +6.6
   FUNC_LO  +92.7         +201.6        +264.3        +20.9      +11.5      +6.6
   SHIFT    +751.5        +823.1        +859.3        +11.7      +7.9       +6.3
   =======  ============  ============  ============  =========  =========  =========

3 Against release 1.0
=====================

Table 3 compares the record run with the release run of release 1.0, which
gave the same figures as signoff_8.

.. table:: Table 3. release_1_0 and signoff_9

   ==============================  ==================  ==================
   Figure                          release_1_0         signoff_9
                                   (route_12)          (route_14)
   ==============================  ==================  ==================
   Placed standard cells           109,287             99,396
   Synthesized cells               87,430              87,100
   Cell area, um2                  18,310.5            17,391.4
   Power on the workload, mW       96.6                93.7
   Clock tree power, mW            13.1                10.3
   Setup, SS, worst of all, ps     +45.7               +45.2
   Setup, FUNC_LO, SS, ps          +108.9              +92.7
   Hold, FF, worst of all, ps      +8.4                +6.3
   Hold, SS, worst of all, ps      +23.6               +11.7
   Clock skew, ps                  51.5                45.7
   Port skew, ps                   13.3                18.0
   Drop, worse rail                1.77%               1.76%
   Wire length, um                 1,222,769           1,239,058
   Mutants, all modules            26 of 30            26 of 30
   Verdict                         SIGNOFF PASS        SIGNOFF PASS
   ==============================  ==================  ==================

4 Not checked
=============

Checks with nothing to judge: frozen, antenna, rebuilt, levels, faults. The
record check writes the figures and compares nothing in a recording run.
The timing views carry no derate and rest on typical-only SRAM views, and
the drop and power figures rest on typical-only SRAM views and the stated
macro power, so they are estimates. The release bars were not applied: they
need a whole run of their own against this record.

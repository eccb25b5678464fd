==============================================================
signoff_13   record run on route_17
==============================================================

1 Run
=====

route_17 was built with ``make THREADS=8 gds handoff`` in the working
checkout at commit 2e4700c, whose tree then differed from the commit in
documents only. A clean clone of 2e4700c, with the lock beside it, was given
that build folder, in which every stage's stamp matched the clone's inputs,
so nothing was built again. In the clone, from 06:55 to 08:12, the 26 project
checks of ``make signoff`` (SIGNOFF_CHECKS, each with CHECK_NETLIST set to
the final netlist and THREADS=4) ran one after another, side by side with
``signoff run signoff/tsa.toml -j 8 --record --out build/signoff/tsa``. All
26 checks passed, and ``make power-groups`` and its case passed after the
sign-off run. runs/signoff.csv holds the figures that it recorded.

2 Verdict
=========

The last line of the run::

    SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Table 1 lists every check that judged something.

.. table:: Table 1. Checks of signoff_13

   ============  ======  ========  ====================================================
   Check         Result  Items     Main figure
   ============  ======  ========  ====================================================
   lock          pass    3 of 3
   design        pass    14 of 14
   bench         pass    19 of 19  12 runs, ACK latency 12 cycles on the workload
   coverage      pass    5 of 5    lines 99.3%, branches 98.6%
   mutants       pass    2 of 2    survivors 9, 12 (all) and 95, 108, 109 (control)
   gatesim       pass    24 of 24
   size          pass    2 of 2    82,215 synthesized cells
   equiv         pass    6 of 6
   rtl           pass    7 of 7
   structure     pass    7 of 7
   crossings     pass    18 of 18
   placement     pass    4 of 4    94,997 placed cells
   macros        pass    19 of 19
   grid          pass    7 of 7
   routing       pass    6 of 6
   power         pass    7 of 7    89.8 mW on the workload (estimate)
   ir            pass    2 of 2    1.72%, 12.1 mV
   drc           pass    3 of 3    118 of 588 windows
   lvs           pass    7 of 7
   corners       pass    14 of 14
   parasitics    pass    3 of 3
   slack         pass    63 of 63  setup +49.9 ps, hold +7.0 ps (worst of all)
   clocks        pass    36 of 36  clock skew 58.8 ps, port skew 17.5 ps
   electrical    pass    19 of 19
   sdc           pass    33 of 33
   constrained   pass    26 of 26
   exceptions    pass    3 of 3
   goals         pass    9 of 9    die 56,308 um2
   ============  ======  ========  ====================================================

Worst slack in ps, over all path groups:

.. table:: Table 2. Worst slack of signoff_13

   =======  ========  ========  ========  =======  =======  =======
   Mode     Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
   =======  ========  ========  ========  =======  =======  =======
   FUNC_HI  +49.9     +232.7    +285.1    +24.5    +15.0    +7.0
   FUNC_LO  +122.1    +232.7    +285.1    +24.5    +15.0    +7.0
   SHIFT    +762.2    +824.5    +859.3    +11.1    +13.0    +7.0
   =======  ========  ========  ========  =======  =======  =======

Mutant 27 of the draw (bit 1 of QP 151's deadline age stuck at 1), a
survivor of signoff_12, was caught by held_deadlines, which the mutants and
coverage checks run as an extra bench. By the sign-off bench alone 27 of the
30 mutants of all modules were caught, which is what binds at a release.

3 Against signoff_11
====================

.. table:: Table 3. signoff_11 and signoff_13

   ==============================  ==================  ==================
   Figure                          signoff_11          signoff_13
                                   (route_15)          (route_17)
   ==============================  ==================  ==================
   Placed standard cells           90,017              94,997
   Synthesized cells               77,826              82,215
   Cell area, um2                  16,837.1            17,450.6
   Power on the workload, mW       89.0                89.8
   Clock tree, registers, macros,  10.0, 8.9, 64.2,    10.2, 9.5, 64.2,
   logic, mW                       5.8                 5.9
   Setup, SS, FUNC_HI, ps          +54.0               +49.9
   Setup, SS, FUNC_LO, ps          +120.9              +122.1
   Hold, FF, worst of all, ps      +6.4                +7.0
   Clock skew, port skew, ps       53.0, 20.2          58.8, 17.5
   Drop, worse rail                1.73%               1.72%
   Wire length, um                 1,204,460           1,236,740
   Verdict                         SIGNOFF PASS        SIGNOFF PASS
   ==============================  ==================  ==================

The 4,980 more cells are mostly the 512 deadline-age registers with their
clear, count and read logic (runs/route_16.rst), and register power rose
with them.

4 Not checked
=============

Checks with nothing to judge: frozen, antenna, rebuilt, levels, faults. The
record check writes the figures and compares nothing in a recording run.
The drop and power figures rest on typical-only SRAM views and the stated
macro power, so they are estimates. The release bars were not applied.

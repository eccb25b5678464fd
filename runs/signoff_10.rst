==============================================================
signoff_10   record run on route_15, stopped after gatesim
==============================================================

1 Run
=====

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
4d3d8d2, with the lock folder beside the clone, from 22:05. It built route_15
from synthesis to GDS (the final netlist is the file of the first build,
runs/route_15.rst), the hand-off views and the 26 project checks, all of
which passed, among them ``reset-steering``, ``mac-pin-case`` and the MAC
ports timed from the mac_clk pin in ``timing-final``. The sign-off command
ran from 22:52 with ``-j 4 --record``.

2 Result
========

gatesim failed on the synthesized netlist in the twelve runs from random
register values of seed 1, each at the first clk_core edge::

    FAIL  gatesim      12 of 24 items passed, 4800 s
    [3.000] %Error: fakeram_256x64.v:45: Assertion failed in tsa_tb.dut.u_u_engine.u_qp_unit.u_record_high.u_macro:
    ... word bdfeffffdfffffbf written at address 114, which was not read since its last write

The runs from all ones and from seeds 2 and 3, and every run of the routed
netlist, passed. The rule is a check in the project's model of the QP
record macros. A fill now reads its QP first and writes the victim back in
the next cycle from a registered flag, writeback_q, which the synchronous
reset clears only at the reset's first edge. From random values the flag
and a clear flag at 0 wrote one word at that edge, before the clear that
follows every core reset. Before this change the write-back needed
fill_start, which also needs ready_q and a free port, so the same write was
possible but not drawn by seed 1. The model now starts the rule at each
address's first write (commit 3bd9f74), and the design is unchanged.

The run was stopped at 00:40, after mutants and drc had passed, while the
timing audit of SHIFT ran, so clocks, sdc, constrained, exceptions, goals
and record gave no result. runs/signoff_11.rst is the whole run that
followed on the same layout.

.. table:: Table 1. Checks of signoff_10 that ended

   ============  ======  ========  ====================================================
   Check         Result  Items     Main figure or note
   ============  ======  ========  ====================================================
   lock          pass    3 of 3
   design        pass    14 of 14
   bench         pass    19 of 19  12 runs
   coverage      pass    5 of 5
   mutants       pass    2 of 2    survivors 3, 9, 12 (all) and 95, 108, 109 (control)
   gatesim       fail    12 of 24  seed 1 of the synthesized netlist, first edge
   size          pass    2 of 2    77,826 synthesized cells
   equiv         pass    6 of 6
   rtl           pass    7 of 7
   structure     pass    7 of 7    109 listed lockup latches
   crossings     pass    18 of 18
   placement     pass    4 of 4
   macros        pass    19 of 19
   grid          pass    7 of 7
   routing       pass    6 of 6
   power         pass    7 of 7
   ir            pass    2 of 2
   drc           pass    3 of 3    118 of 588 windows
   lvs           pass    7 of 7
   corners       pass    14 of 14
   parasitics    pass    3 of 3
   slack         pass    63 of 63  setup +54.0 ps (FUNC_HI SS), hold +6.4 ps (FF)
   electrical    pass    19 of 19
   ============  ======  ========  ====================================================

==============================================================
route_1   first routed database and sign-off attempt
==============================================================

1 Run
=====

The first pass through clock tree, global and detailed routing, fill and
the GDS merge ran on the RTL of commit 1721cc0 with the new stage scripts
(``flow/cts.tcl``, ``flow/grt.tcl``, ``flow/route.tcl``, ``flow/final.tcl``).
Detailed routing on M2 to M7 ended with no violation in 10 s. Table 1 gives
the timing of the extracted database, one mode and one corner a session
(``make timing-final``).

.. table:: Table 1. Routed timing of route_1, ps

   =======  ======  =========  =========  =====================  ==================
   Mode     Corner  Setup WNS  Hold WNS   Insertion, core         Spread
   =======  ======  =========  =========  =====================  ==================
   FUNC_HI  slow    +2.2       +19.3      311.0 to 376.8          65.7 with the
                                                                  feedthrough
   FUNC_HI  fast    +227.6     +5.3       201.6 to 235.5          33.9
   FUNC_LO  slow    +6.3       +19.3      311.0 to 380.5          69.5
   SHIFT    slow    +695.1     +14.4      218.8 to 449.0          230.2
   SHIFT    fast    +824.5     -7.3       138.2 to 274.6          136.3
   =======  ======  =========  =========  =====================  ==================

2 Faults found
==============

The sign-off run (``build/signoff/full1``) was stopped after 32 minutes,
once the workload had failed on the final netlist. What it had judged by
then::

    PASS  placement, grid, design, lvs (7 of 7), size
    FAIL  structure    latch: scan_lockup_14_0, scan_lockup_15_1, scan_lockup_15_2
                       loop: (clkbuf_0_mac_clk, clkbuf_2_2_0_mac_clk, ... and 4 more)
                       unread_input: apb_pprot[0..2]
                       drivers: mac_clk
    FAIL  crossings    4247 crossings with no [[crossing]] entry (FUNC_HI)
    ERROR power, ir    the workload test=workload fails on the final netlist:
                       watchdog: run not finished after 3000 us

The loop, the fighting drivers and the failed workload have one cause. The
clock tree script moved the ``mac_clk`` port to a new net and left the root
net of the core tree named ``mac_clk``. In the written netlist a net named
like a port is that port, so the mux output and the forwarding buffer drove
one net, and the core clock never toggled in simulation.

3 Fixes
=======

- The core tree's root net is renamed ``clk_core_root`` before the port is
  given a net of its own.
- The lockup latches and the unread ``apb_pprot`` are listed under
  [[allow]] in the sign-off configuration, with their reasons, and every
  crossing has a [[crossing]] entry.
- The tree builder may copy clock gates (``-clone_clock_gates``), which put
  a gate beside its registers in place of a buffer behind it. On the same
  placement the latest core register came 22 ps earlier (355.5 ps against
  377.4 ps at the tree stage, slow corner).
- In SHIFT each scan mux sits ahead of a tree of its own, built for its
  functional clock, so the trees' latencies differed by up to 180 ps.
  ``flow/shift_balance.tcl`` pads the scan_clk branch into each earlier tree
  with delay cells to the latest mean, which leaves the functional clocks as
  they were.
- The 7.3 ps hold miss in SHIFT at the fast corner is mended by a scripted
  ECO on the routed database (``flow/eco.tcl``), one mode and corner a
  session. On this database it ended at +7.9 ps.

4 Open
======

The insertion delay of the core tree missed the 350 ps budget by 27 to 31 ps
at the slow corner. The pin-to-root part took 111 ps from clk_hi and 126 ps
from clk_lo against its 100 ps share, and the tree below the mux about
265 ps against 250 ps. The timing, drc, routing, power, ir and function
checks of the sign-off run were not reached.

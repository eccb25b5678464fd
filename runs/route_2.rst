==============================================================
route_2   renamed core root, copied gates, balanced scan clock
==============================================================

1 Run
=====

The second routed database took the fixes of route_1 and the RTL of commit
b196c20 (held responses discarded, queue room counting claims). Routing
again ended with no violation. Table 1 gives the extracted timing, one mode
and one corner a session (``make timing-final``), after the ECO passes.

.. table:: Table 1. Routed timing of route_2, ps

   =======  ======  =========  =========  =================  ======
   Mode     Corner  Setup WNS  Hold WNS   Core insertion     Spread
   =======  ======  =========  =========  =================  ======
   FUNC_HI  slow    +30.4      +24.3      276.6 to 344.3     67.7
   FUNC_HI  fast    +262.9     +8.5       174.9 to 228.4     59.5
   FUNC_LO  slow    +84.3      +24.3      303.3 to 371.0     67.7
   SHIFT    slow    +702.0     +24.3      357.5 to 425.3     67.7
   SHIFT    fast    +833.4     +8.5       208.8 to 277.9     69.1
   =======  ======  =========  =========  =================  ======

The copied clock gates brought the latest core register from 376.8 to
344.3 ps from clk_hi, and the balanced scan clock branches took the SHIFT
spread from 230.2 to 67.7 ps.

2 Sign-off
==========

The sign-off run (``build/signoff/full2``) was stopped after 42 minutes to
start the next one; by then the core clock toggled in the final netlist and
the workload ran. What it had judged::

    PASS  size, placement, structure, grid, design, lvs, equiv, parasitics,
          slack (63 of 63), corners, power, routing, bench, coverage
    FAIL  crossings    scan_out[14] takes u_regs.qp_data with no select,
                       enable or clock gate that follows from a listed
                       synchroniser out of pclk
    FAIL  electrical   port_buffers: 136 ports meet logic with no buffer or
                       pad between: apb_paddr[0], apb_paddr[10] and 134 more

The crossing to scan_out was taken by the entry for the APB request fields,
because the first entry that matches takes a crossing; the scan_out entry now
comes first. The ports are buffered by ``buffer_ports`` after global
placement.

3 Open
======

The core insertion from clk_lo, 371.0 ps, missed the 350 ps budget. clk_lo's
pre-mux path took 126 ps, because the tree builder put its first buffer
beside the mux and left the port's own driver on the 100 um wire from the
north edge. 24,818 of the 117,741 cells were hold buffers, 9,547 of their
chains ending on scan inputs.

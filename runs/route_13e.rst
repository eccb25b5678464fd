==============================================================
route_13e   tree repair after the scan clock balance
==============================================================

route_13e was built from synthesis to the final database with 8 threads. It
changed the order of the tree stage and the effort of synthesis. route_13f
added one line to the flow constraints and is recorded here too.

1 Order of the tree stage
=========================

The tree stage restitches the scan chains, repairs setup and hold, and
balances the four scan clock branches with delay cells ahead of their muxes.
Before the balance, the emulator, APB and feedthrough trees took scan_clk up
to 150 ps before the core. A hold path traced on route_13d's tree database,
from u_regs.request_address[1] (APB tree) to the D pin of
u_regs.u_core.counters[0][0] (core tree, clk_core_scan), read -0.2 ps there,
and the repair put an HB4 cell of 34 ps on it. After the balance the same
path had far more hold than it needed, and its other path through the cell
read +51.0 ps. The balance now comes before the repair.

2 Synthesis effort
==================

Synthesis at high effort builds the netlist at two efforts and keeps the
better by its estimate. It gave 87,100 cells in place of 87,430, with the
same 37 warnings (plan, Section 13.1). The synthesized netlist has 701 more
inverters on register outputs, 714 fewer other inverters and 317 fewer other
cells.

3 SE pins
=========

route_13f took the SE pins of the scan flops out of the flow's hold checks,
since every mode holds them by case analysis. After the new order only about
ten delay cells had served them, and route_13f differed from route_13e by
112 cells, within what the hold passes move from run to run.

.. table:: Table 1. Cells by kind, from make cell-kinds

   ==============================  =========  =========  =========
   Kind                            route_13d  route_13e  route_13f
   ==============================  =========  =========  =========
   Placed standard cells           104,077    102,165    102,277
   Hold buffers                    5,998      5,262      5,726
   Repair buffers                  6,867      6,101      5,762
   Inverters on register outputs   11,062     11,772     11,782
   Other inverters                 5,318      4,529      4,547
   Cell area, um2                  31,736     31,641     31,627
   Setup at the ECO's start, ps    +48.0      +15.9      +21.4
   ==============================  =========  =========  =========

The tree's repair put 2,376 delay cells, the global-route repair 1,136 and
the first hold pass of the ECO, at SHIFT and the fast corner, 1,750 on
route_13e. The delay cells on functional paths went from 1,863 to 1,443 and
the repair buffers behind the scan_en tree from 531 to 75. The lower setup
slack at the ECO's start comes with the new netlist of synthesis and was not
traced further.

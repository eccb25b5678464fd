==============================================================
route_14   clock entry buffers at their pins
==============================================================

route_14 is the layout of commit f9feeb8. It was built first from the placed
database of route_13 with 4 threads, and then by the record run from a clean
clone (Section 3).

1 Cause
=======

clk_hi and clk_lo enter at the north edge, about 100 um from the clock mux at
the core's centre. The flow puts a BUFx16f beside each pin to drive that
wire, so that the port's own driver sees a short stub. After the tree was
built, the buffers stood next to the mux on route_12 (at 133.7, 105.0 and
132.8, 101.3 um) and on route_13, because the tree builder moves them, and
the 100 um wire hung on the port net. A chip's timing model holds that net
as the clock pin's capacitance, 15.1 fF for clk_lo, and the chip's driver
then sees it as a lumped load, slower than the routed wire. The models'
clk_hi and clk_lo paths therefore read late: 4.3 to 4.7 ps on route_12,
whose cause had not been found, and up to 5.3 ps on route_13, which failed
the 5 ps check.

2 Fix
=====

The clock tree stage puts both buffers back beside their pins once the tree
is built, legalizes them there and fixes them, so that the later repairs
leave them in place. On route_14 they stand at 135.1, 203.6 and 135.7,
203.3 um, below the pins at the north edge.

.. table:: Table 1. Hand-off model against the routed block, largest differences

   ==============================  ========  ========  ========
   Figure                          route_12  route_13  route_14
   ==============================  ========  ========  ========
   FUNC_LO slow, mac_tx_tdata[0]   2.8       5.3       0.0
   output, ps
   FUNC_LO slow, mac_rx_tdata[0]   2.5       5.2       0.2
   setup, ps
   FUNC_HI slow, mac_rx_tdata[0]   4.7       2.8       0.3
   setup, ps
   Largest of the 36 figures, ps   4.7       5.3       0.7
   ==============================  ========  ========  ========

The figures are the differences between model and routed block, by size,
from ``make handoff-check``. With the fix the check passes.

3 Record run
============

The record run signoff_9 built route_14 again from a clean clone of commit
f9feeb8, with the same netlist file, and passed every project check and
sign-off with SIGNOFF PASS (runs/signoff_9.rst).

.. table:: Table 2. route_14 against route_12

   ==============================  ===========  ===========
   Figure                          route_12     route_14
   ==============================  ===========  ===========
   Placed standard cells           109,287      99,396
   Hold buffers                    8,807        2,805
   Repair buffers and clones       9,514        5,768
   Cell area, sign-off, um2        18,310.5     17,391.4
   Global route overflow, final    1 edge       3 edges
   Detailed route violations       0            0
   Sign-off setup, worst, ps       +45.7        +45.2
   Sign-off hold, worst, ps        +8.4         +6.3
   Power on the workload, mW       96.6         93.7
   ==============================  ===========  ===========

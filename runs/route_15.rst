==============================================================
route_15   forwarded clock at the mean, reset copies
==============================================================

route_15 is the layout of commit 4d3d8d2, built with 8 threads first in a
working checkout and then by the record run signoff_10 from a clean clone.
Both gave the same final netlist (SHA-256 66176a59...). It carries three RTL
changes (the ACKED notice at a READ, the QP cache fill order and the TIMEBASE
floor, and the two-flop reset copies) and one change of the clock tree step.

1 Forwarded clock
=================

The MAC budgets count from the mean clock arrival at the registers, and the
MAC client is clocked by mac_clk. The tree builder took the input of the
buffer that drives mac_clk as one more sink and hung it on a leaf at the
core's centre, 136 um from the west pin. On route_14 the pin therefore rose
55.8 ps after the mean at the slow corner and 37.9 ps after it at the fast
corner. Timed from the pin, the MAC outputs missed the client's hold:

::

   mac_clk pin 322.8 ps, mean register arrival 267.0 ps, offset 55.8 ps, client hold 0.0 ps
   output_hold      -10.5 ps  mac_tx_tdata[19]

The clock tree step now moves the buffer beside the pin and tries it on each
of the ten core-tree nets nearest the pin, keeping the one whose pin arrival
lies closest to the mean at both corners (placement estimate):

::

   clknet_leaf_67_clk_core_root             pin minus mean  slow   -9.0  fast   -4.5
   chosen clknet_leaf_58_clk_core_root

``make timing-final`` now also times the MAC ports with their budgets moved by
the pin's offset from the mean, and fails on the routed design if any of
those slacks is negative. ``make mac-pin-case`` gives the client 200 ps of
hold and must fail. Table 1 compares the two layouts.

.. table:: Table 1. MAC ports timed from the mac_clk pin, worst of FUNC_HI and FUNC_LO, ps

   ===================  ===============  ===============
   Figure               route_14         route_15
   ===================  ===============  ===============
   Pin less mean, slow  55.8             -8.6
   Pin less mean, fast  37.9             -3.7
   Input setup          41.2             103.6
   Input hold           52.8             11.4
   Output setup         322.1            303.7
   Output hold          -14.7            27.1
   ===================  ===============  ===============

2 Size
======

The reset change takes the data fields that their valid bits qualify out of
the synchronous reset branches, so that a reset synchronizer's output no
longer steers registers that it does not clear. Those registers lose their
reset multiplexers, and their enables become plain, so synthesis gives them
clock gates. Table 2 gives the cells by kind (``make cell-kinds``).

.. table:: Table 2. Cells by kind

   ==============================  ==========  ==========
   Kind                            route_14    route_15
   ==============================  ==========  ==========
   Synthesized cells               87,100      77,826
   Placed standard cells           99,396      90,017
   Flip-flops                      25,555      25,448
   Clock gates                     1,800       2,400
   Inverters on register outputs   11,788      6,983
   Other inverters                 4,540       4,139
   Hold buffers                    2,805       3,019
   Repair buffers and clones       5,768       5,462
   Port buffers                    1,996       1,996
   Clock tree buffers              985         825
   Scan enable tree buffers        513         500
   Scan lockup latches             64          109
   Other logic                     43,554      39,102
   ==============================  ==========  ==========

3 Timing of the flow
====================

From ``make timing-final`` on the extracted database, in ps: setup +47.6
(FUNC_HI slow), +103.9 (FUNC_LO slow), +730.1 (SHIFT slow); hold +6.4 at the
fast corner in every mode. Global routing ended with 6 gcell edges over by
one track (route_14: 3).

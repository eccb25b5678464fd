==============================================================
route_13d   scan_en tree, macro hold at global route
==============================================================

route_13d was built like route_13b, from synthesis to the final database
with 8 threads, with three changes to the flow.

1 scan_en tree
==============

On route_13b, scan_en reached the 27,224 SE pins of the scan flops and clock
gates through 1,132 repair buffers in chains of up to 26 levels, each buffer
driving at most 64 pins. Placement now builds a tree of its own: the pins are
split by halves of their extent into 512 groups of at most 96, each behind a
BUFx12f, and the 512 group buffers into 8 groups under a second level. The
repair at placement then added 55 buffers to it. By the final database the
tree had 503 of its buffers and 531 repair buffers behind it, most of them
HB1 delay cells that the hold repair had put on the leaf nets. Those came
from the repair's order, which route_13e changed (runs/route_13e.rst), and
fell to 75 there.

2 Macro inputs
==============

The tree's repair now leaves the hold of the macro inputs to the global-route
repair, since the placement estimate read the clock taps' wires at twice
their routed delay (runs/route_13b.rst, Section 2). The tree's repair put
2,780 delay cells in place of 4,117, and the global-route repair 1,555 in
place of 1,172. On the final design the macro pins had 340 delay cells against
970 on route_13b.

3 Placement margin
==================

The placement's setup margin of 10 ps from route_13c was kept.

.. table:: Table 1. Cells by kind, from make cell-kinds

   ==============================  =========  =========
   Kind                            route_13b  route_13d
   ==============================  =========  =========
   Placed standard cells           104,669    104,077
   Hold buffers                    6,605      5,998
   Repair buffers                  7,430      6,867
   scan_en tree buffers            0          503
   Cell area, um2                  31,803     31,736
   Setup at the ECO's start, ps    +32.2      +48.0
   ==============================  =========  =========

Of the 5,998 hold buffers, 1,863 served functional paths. Six sessions on the
final database, three modes at both corners, gave each delay cell the worst
hold slack of the paths through it. With the cells' delays taken as 15, 25,
30 and 45 ps at the fast corner (HB1 to HB4) and 1.8 times that at the slow
one, 2,476 of the 5,998 cells could have gone with every path kept at 6 ps or
more, 1,165 of them on functional paths. That estimate led to the changes of
route_13e and route_13h.

==============================================================
route_13h   hold margins on the uncertainty, delay cell trim
==============================================================

route_13g and route_13h were the last runs of the cell recovery, built with
8 threads, route_13g from the routed database of route_13f and route_13h from
synthesis. route_13h is the flow of commit 189272d, and route_13 is the same
flow built again from a clean clone of commit e4bf370 (Section 4).

1 Trim of the delay cells
=========================

After the ECO passes a trim step times the routed database in the three
modes at both corners, one session each. Every hold delay cell gets the worst
hold slack of the paths through it and its own delay on them. A chain of
cells shares its paths, so its cells are taken out, shortest delay first,
while every session keeps 8 ps on the chain's worst path. The removed cells'
loads go back onto their input nets, those nets are routed again, and the
hold passes of the ECO run once more for paths that lost cells of two chains.

On route_13g the trim took out 2,980 of 5,726 delay cells. Timed again with
exact extraction, 42 ends in SHIFT at the fast corner were under 6 ps, the
worst at -10.5 ps, and the hold pass that followed put back 2,619 cells. Its
repair table went from -10.5 ps to +8.6 ps on those 42 ends, and its area
grew by 0.5%: the repair, given a margin of 0 or more, also pads ends that
meet hold narrowly (tools/log_excerpts.rst, Section 4).

2 Margins on the uncertainty
============================

The same pass, with its 6 ps margin added to the clocks' hold uncertainty
and the repair aimed just under 0, put back 69 cells and left no end under
6 ps in SHIFT or FUNC_HI at the fast corner. route_13h uses this form at the
tree (7 ps), at global route (7 ps) and in the ECO passes (6 ps); the plan
gives the reasons for the values (Section 13.2).

.. table:: Table 1. Delay cells by stage

   ==============================  =========  =========  =========
   Stage                           route_13f  route_13g  route_13h
   ==============================  =========  =========  =========
   Tree repair                     2,339      2,339      3,553
   Global-route repair             1,014      1,014      505
   ECO passes                      2,373      2,373      124
   Trim                            none       -2,980     -1,456
   Hold passes after the trim      none       +2,660     +18
   On the final database           5,726      5,406      2,744
   ==============================  =========  =========  =========

With the margin on the uncertainty, the tree's repair puts more cells than
before, since ports and macro pins now meet the whole margin there, and the
ECO finds little left. The first hold pass of the ECO put 124 cells, against
1,750 on route_13e.

3 Result
========

.. table:: Table 2. route_12 against route_13h

   ==============================  ===========  ===========
   Figure                          route_12     route_13h
   ==============================  ===========  ===========
   Placed standard cells           109,287      99,447
   Hold buffers                    8,807        2,744
   Repair buffers and clones       9,514        5,926
   Clock gates                     3,039        1,800
   Cell area, um2                  32,397       31,469
   Global route overflow, final    1 edge       17 edges
   Detailed route violations       0            0
   Flow setup, FUNC_HI SS, ps      +33.0        +25.7
   Flow hold, worst of modes, ps   +5.6         +6.8
   Core spread, FUNC_HI SS, ps     36.4         31.7
   ==============================  ===========  ===========

The flow figures come from ``make timing-final`` with the 5 ps margins, and
all are met. The last global route leaves 17 tracks over on 17 edges, against
one on route_12; detailed routing ended with no violation, and the edges were
not traced.

4 route_13
==========

route_13 is the layout of the record run, ``make THREADS=8 signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit e4bf370 with the lock
beside it. That commit differs from the working tree of route_13h in
comments and in one guard of the flow SDC: the false paths to the SE pins
now stand only from the tree on, where route_13h also had them during
placement. The synthesized netlists were the same file, and the layouts part
from placement on.

.. table:: Table 3. route_13h against route_13

   ==============================  ===========  ===========
   Figure                          route_13h    route_13
   ==============================  ===========  ===========
   Placed standard cells           99,447       99,642
   Hold buffers                    2,744        2,790
   Repair buffers and clones       5,926        6,075
   Delay cells the trim took out   1,456        1,459
   Cell area, um2                  31,469       31,484
   ==============================  ===========  ===========

The project checks of the record run passed on route_13 but for one: the
hand-off timing models read the MAC paths of FUNC_LO at the slow corner
5.2 ps (setup at mac_rx_tdata[0]) and 5.3 ps (output at mac_tx_tdata[0])
later than the routed block, over the check's 5 ps. Its sign-off run was
stopped when the cause was found, and route_14 mends it
(runs/route_14.rst).

==============================================================
route_13b   placement repairs, clock gate copies, macro taps
==============================================================

route_13a and route_13b were the first runs of the cell recovery. Each was
built from synthesis to the final database with ``make final`` and 8 or 6
threads on the working tree of commit ac6fb0c, with the RTL, constraints and
outline of release 1.0 (route_12).

1 Placement repairs
===================

Timing-driven global placement repairs the netlist twice on its way, and
route_12 kept those changes: its placement log gave a delta area of 752.8 um2
(+4.69%) for them, and the placed netlist held 8,533 buffers of the repairs
against 424 from the stage's own repair_design. With the placer told to keep
none of its changes, the stage's repair_design and setup repair gave 6,487
buffers, 831 of them on scan_en. route_13a had this change alone and ended at
105,936 placed cells, with 6,238 repair buffers against 8,275.

2 Clock gate copies and macro taps
==================================

The tree builder copied clock gates to split their loads: 1,239 copies on
route_12, and 1,090 on route_13a. route_13b builds the trees without copies.
The builder's own reading of the clk_core_hi spread, derates included, was
77.5 ps against 71.8 ps on route_12, and the routed design met the spread
and insertion targets with the 5 ps margin.

route_13b also hangs the macros' clock taps three buffer levels above the
register leaves in place of two, so that the macros are clocked earlier and
need less hold at their 50 ps pins. The worst setup slack into a macro pin
fell from +60.2 to +44.2 ps in FUNC_HI at the slow corner, and the worst
path out of a macro went from +471.1 to +460.4 ps.

A hold path into bank 2 (wd_in[179]) showed why the macro inputs took so many
delay cells. At the tree stage the wire from macro_clock_tap_13 to the bank's
clock pin, 102 um, read 95.2 ps in the placement estimate, 48.0 ps at global
route and 43.9 ps routed. The macro inputs therefore looked short of hold at
the tree by about 50 ps. The path finished at +82.3 ps with two delay cells
(71.0 ps) that it did not need.

3 Tree and placement margins
============================

route_13c lowered the tree's hold margin from 8 to 0 ps and the placement's
setup margin from 20 to 10 ps. The hold buffers rose by 293, since the global
route and ECO passes then padded what the tree had left, and the repair
buffers fell by 304. The placement margin of 10 ps was kept and the tree
margin was not.

.. table:: Table 1. Cells by kind, from make cell-kinds

   ==============================  ========  =========  =========  =========
   Kind                            route_12  route_13a  route_13b  route_13c
   ==============================  ========  =========  =========  =========
   Placed standard cells           109,287   105,936    104,669    104,825
   Clock gates                     3,039     2,890      1,800      1,800
   Hold buffers                    8,807     7,075      6,605      6,898
   Repair buffers                  8,275     6,238      7,430      7,126
   Port buffers                    1,863     1,996      1,996      1,996
   Clock tree buffers              1,051     1,006      985        994
   Cell area, um2                  32,397    32,130     31,803     31,816
   Setup at the ECO's start, ps    +38.3     +5.5       +32.2      +26.6
   ==============================  ========  =========  =========  =========

The setup figure is the FUNC_HI slack at the slow corner that the first ECO
pass printed. route_13b had 1,192 more repair buffers than route_13a, which
had the copies, and they were not traced. The 133 more port buffers are
explained in the plan (Section 13.2).

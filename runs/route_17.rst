==============================================================
route_17   MAC port enables held low by the core reset
==============================================================

route_17 is the layout of commit 2e4700c, built with 8 threads in a working
checkout (final netlist SHA-256 d2751929...) and judged by the record run
signoff_13. Against route_16 it carries one RTL change: mac_rx_tready and
mac_tx_tvalid are now the AND of their registers with the inverted core
reset, so that the asynchronous assertion of rst_core_n holds them low before
clk_core runs (runs/signoff_12.rst, Section 2). The flow is that of route_16.

1 Size
======

Synthesis of the two added gates gave 2,660 fewer cells than route_16's
synthesis, mostly inverters and other logic, although nothing else changed
in the RTL. Table 1 gives the cells by kind (``make cell-kinds``).

.. table:: Table 1. Cells by kind

   ==============================  ==========  ==========
   Kind                            route_16    route_17
   ==============================  ==========  ==========
   Synthesized cells               84,875      82,215
   Placed standard cells           96,805      94,997
   Flip-flops                      25,988      25,988
   Clock gates                     2,400       2,400
   Inverters on register outputs   7,960       7,492
   Other inverters                 5,400       4,432
   Hold buffers                    3,484       3,501
   Repair buffers and clones       4,961       5,471
   Port buffers                    1,996       1,996
   Clock tree buffers              874         849
   Scan enable tree buffers        516         510
   Scan lockup latches             88          156
   Other logic                     43,107      42,169
   ==============================  ==========  ==========

2 Timing of the flow
====================

From ``make timing-final`` on the extracted database, in ps: setup +49.8
(FUNC_HI slow), +101.2 (FUNC_LO slow), +759.7 (SHIFT slow); hold +7.1 at the
fast corner in every mode. The reset's path through the new gate is now the
worst MAC output setup path, 217.5 ps from the mac_clk pin (FUNC_HI slow),
against 367.2 ps on route_16.

.. table:: Table 2. Flow figures, ps

   ===========================  ==========  ==========
   Figure                       route_16    route_17
   ===========================  ==========  ==========
   Setup, FUNC_HI slow          +54.5       +49.8
   Setup, FUNC_LO slow          +101.9      +101.2
   Hold, worst, fast            +8.1        +7.1
   mac_clk pin less mean, slow  -2.1        -1.9
   MAC input setup from pin     +58.6       +108.5
   MAC input hold from pin      +21.3       +14.8
   MAC output setup from pin    +367.2      +217.5
   MAC output hold from pin     +23.9       +20.8
   Global route overflow        1 edge      22 edges
   ===========================  ==========  ==========

Global routing ended with 22 gcell edges over capacity, each by one track
(23 tracks in all), in the crossing of the channels between the four staging
macros, around x = 127 to 144 um and y = 91 to 113 um. Detailed routing then
ended with no violation. The layout picture of the README is drawn from this
database.

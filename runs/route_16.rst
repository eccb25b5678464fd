==============================================================
route_16   deadline ages, last hold passes at 9 ps
==============================================================

route_16 is the layout of commit 06e8110, built with 8 threads in a working
checkout and again by the record run signoff_12 from a clean clone. It
carries one RTL change, commit 1187811, and one change of the ECO stage. The
RTL change gives each QP a 2-bit deadline age, so that a deadline held back
for longer than 32 ticks still reads as passed (plan, Section 9.4).

1 Size
======

The ages are 512 registers with their clear and count logic, and the sweep
and the timer each read one of them through a 256-way multiplexer. Table 1
gives the cells by kind (``make cell-kinds``).

.. table:: Table 1. Cells by kind

   ==============================  ==========  ==========
   Kind                            route_15    route_16
   ==============================  ==========  ==========
   Synthesized cells               77,826      84,875
   Placed standard cells           90,017      96,805
   Flip-flops                      25,448      25,988
   Clock gates                     2,400       2,400
   Inverters on register outputs   6,983       7,960
   Other inverters                 4,139       5,400
   Hold buffers                    3,019       3,484
   Repair buffers and clones       5,462       4,961
   Port buffers                    1,996       1,996
   Clock tree buffers              825         874
   Scan enable tree buffers        500         516
   Scan lockup latches             109         88
   Other logic                     39,102      43,107
   ==============================  ==========  ==========

The placed count stays 3,195 cells under the specification's ceiling of
100,000.

2 Hold at the last ECO passes
=============================

The first build of this RTL ended its ECO passes at 7.6 ps of hold at the
fast corner by the passes' own extraction, but the final extraction read
three scan paths at 5.0, 5.2 and 5.9 ps, under the 5 ps timing margin of
``make timing-final``, for example:

::

   Startpoint: u_engine.u_reissue.held_end_q[4]$_DFFE_PP_
   Endpoint: u_resp_gen.entry[2948]$_DFFE_PP_
    0.7  205.6 v u_resp_gen.entry[2948]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
             5.0   slack (MET)
   MISSED: hold slack 5.0 ps under the 5 ps margin

The six passes after the hold trim now keep 9 ps (ECO_FINAL_HOLD_MARGIN)
instead of the 6 ps of the others. They placed 401 more hold buffers, since
paths that the trim had left between 8 and 9 ps took one again, and the
worst routed hold rose to 8.1 ps.

3 Timing of the flow
====================

From ``make timing-final`` on the extracted database, in ps: setup +54.5
(FUNC_HI slow), +101.9 (FUNC_LO slow), +776.7 (SHIFT slow); hold +8.4 at the
fast corner in FUNC_HI and FUNC_LO and +8.1 in SHIFT. The mac_clk pin lies
2.1 ps before the registers' mean arrival at the slow corner and 2.6 ps after
it at the fast corner. Timed from the pin, the worst MAC slacks are 58.6
(input setup, FUNC_HI slow), 21.3 (input hold, FUNC_LO fast), 367.2 (output
setup, FUNC_HI slow) and 23.9 (output hold, FUNC_HI fast). Global routing
ended with one gcell edge over by one track (route_15: 6), and detailed
routing with no violation.

.. table:: Table 2. Flow figures, ps

   ==========================  ==========  ==========
   Figure                      route_15    route_16
   ==========================  ==========  ==========
   Setup, FUNC_HI slow         +47.6       +54.5
   Setup, FUNC_LO slow         +103.9      +101.9
   Hold, worst, fast           +6.4        +8.1
   MAC input hold from pin     +11.4       +21.3
   MAC output hold from pin    +27.1       +23.9
   Global route overflow       6 edges     1 edge
   ==========================  ==========  ==========

==============================================================
route_7 to route_10: clock trees, scan chains and routing
==============================================================

Four layouts were built from synthesis to GDS after route_6 (``make gds``
with 6 threads, about 15 minutes each), each to test one set of flow changes
on the RTL of its day. Table 1 lists them. Their timing was read with
flow/timing.tcl in every mode at the slow and fast corners, on parasitics
from flow/extract.tcl, and none of them was given a whole sign-off run.

.. table:: Table 1. Layouts after route_6

   ========  ===============================  ==========================================================
   Run       RTL                              Flow changes against the run before
   ========  ===============================  ==========================================================
   route_7   09aae74 (route_6's)              outline from the settings, sign-off's extractor for the
                                              routed SPEF, macro views marked as macros, route reserve
                                              of 10% on M5 to M7, 5 ps margin in the timing script
   route_8   887d43e (page grants, QP fix)    macro clock pins on tap buffers beside their branch
   route_9   a8a42d5                          scan chains restitched by clock leaf after the tree, tree
                                              hold margin 8 ps
   route_10  4ac83c4 (grant epochs)           macro taps two levels above the leaves
   ========  ===============================  ==========================================================

1 Clock trees
=============

route_7 read a clk_emu spread of 83.9 ps at SS, against 61.6 ps on route_6
and 80 ps allowed, and SHIFT inherited it (83.9 ps). The latest registers were
the 128 emulator input registers (rx_port_data), 84 ps behind the earliest:

::

     12  111.3  111.7   41.0  192.1 ^ clkbuf_leaf_3__026802_/Y (BUFx12f_ASAP7_75t_SL)
     13    7.0   22.8   98.2  290.4 ^ clkbuf_leaf_28__026802_/Y (BUFx12f_ASAP7_75t_SL)

The branch net clknet_leaf_3 carried 111 fF and a 112 ps slew. The tree stage
had joined three bridge macro clock pins to it after the tree was built
(cts_macro_taps.rpt), and each macro clock pin is 25 fF in the kit's views.
The tree builder had sized that branch without them. The same step loaded
branches of the core tree. From route_8 on, each macro clock pin hangs on a
BUFx8 tap buffer beside its branch net's driver, so the branch sees one buffer
input. route_8 put the taps one level above the leaves, which clocked the QP
record macros 37 ps after the registers that feed them and left -1.2 ps of
hold at FF on route_9 (u_record_high wd_in[3], 50 ps macro hold). route_10
takes them two levels above the leaves.

.. table:: Table 2. Clock figures at SS (flow/timing.tcl), ps

   =========================  =======  =======  =======  =======  ========
   Figure                     route_6  route_7  route_8  route_9  route_10
   =========================  =======  =======  =======  =======  ========
   Core spread, FUNC_HI       54.1     55.5     32.6     27.8     32.4
   clk_emu spread             61.6     83.9     8.6      8.7      11.3
   SHIFT spread               78.6     83.9     40.8     37.8     48.3
   Latest core register       336.7    333.0    328.4    319.2    329.8
   Hold, every mode, FF       8.3      -0.3     8.6      -1.2     8.1
   =========================  =======  =======  =======  =======  ========

2 The flow's reading of timing
==============================

On route_6, sign-off read FUNC_HI setup at +16.4 ps and the flow +2.4 ps.
Reading the same database with sign-off's SPEF in the flow's timer gave
+11.9 ps, and the path that the flow called worst (front_psn_q[2] to
entry_q[1][47]) rose from +2.4 to +27.5 ps, so the router's own extraction
was most of the gap. flow/extract.tcl now writes the routed SPEF with
OpenROAD's extractor and the via resistances of the kit's RC settings, as
sign-off does, and its file equalled sign-off's SS.spef byte for byte in
size (225,497,228 bytes) on route_6. With it the flow reads +11.9 ps setup and
+19.1 ps hold at SS, against sign-off's +16.4 and +19.1 ps. The remaining
4.5 ps is the two timers' delay calculation, on the pessimistic side.

The flow also reads copies of the macro Liberty views marked as macros. The
router's timer had taken the 11 macro clock pins as register sinks when the
SDC took the mean clock arrival, which sign-off leaves out. This did not move
the worst slack of route_6.

3 Scan hold buffers
===================

route_6 had 23,444 hold buffers among 123,680 placed standard cells, most of
them on scan inputs, because the chains were stitched by location before the
tree, so neighbours in a chain hung on different leaves. From route_9 on,
flow/scan_order.tcl restitches the 16 chains after the tree, the registers of
one leaf consecutive and the leaves in a snake over the die, with a lockup
latch where a chain changes tree or a link would miss SHIFT hold
(runs/scan_order_1.rst). A link within one leaf has 10 to 15 ps of hold at FF,
so the tree and global-route repairs now keep 8 ps of hold margin rather than
15 and 10 ps, and the ECO keeps 6 ps. Table 3 gives the effect.

.. table:: Table 3. Before and after the restitching

   ==============================  ==========  ==========
   Figure                          route_6     route_10
   ==============================  ==========  ==========
   Synthesized cells               87,317      87,441
   Placed standard cells           123,680     107,480
   Hold buffers                    23,444      7,641
   Lockup latches                  3           103
   Cell area, um2                  33,185      32,203
   Leakage, slow corner, mW        3.39        3.40
   Global route overflow, tracks   153         7
   Router violations               0           0
   ==============================  ==========  ==========

Leakage was read by report_power at the slow corner with the flow's default
activity, on each run's final database and SPEF. The restitching added about
2,900 SLVT cells at the tree stage (runs/scan_order_1.rst), which is why the
leakage did not fall with the buffers.

The worst FUNC_HI hold path at FF on route_6 ended at an SI pin although
scan_en is held at 0. The kit's scan flops carry, beside SI checks conditioned
on SE, a pair with no condition, which case analysis does not turn off. The
checks stay in the functional modes: with the chains stitched by leaf they
hold with margin, so no exception was written for them.

4 Routing congestion
====================

The overflow of route_6's global route sat along the pin edge of the upper
west staging macro (bank 1) and at the crossing of the staging channel with
the gap between the stacked macros (Figure 1, drawn by scripts/congestion_map.py
from the router's congestion report). Of its 131 overflowing edges after the
first route, 97 were on M6, the only horizontal layer across the macro field,
which the route reserve of 25% (32% with the power straps) had cut.

.. figure:: ../doc/images/congestion_route_6.png
   :width: 480

   Figure 1. route_6: gcell edges over capacity after global route (red
   horizontal, orange vertical) over the macro outlines.

The reserve for the detailed router's pin access stays at 25% on M2 to M4,
which reach the pins, and is 10% on M5 to M7, which carry none. On route_6's
placement (route_7) that took the overflow from 153 to 13 tracks. The repairs
at global route add cells in the staging channel, and their incremental
routes left 7 edges over on route_9 and route_10. A whole route after the
repairs took route_9's placement from 7 edges to 1 (a trial from route_9's
tree database, kept in the flow from 022e485). A placement driven by routability
(trial from route_9's scan database) ended with 4 edges and 19 ps less setup
slack at placement, and was not kept. Every run routed with no router
violation.

5 Not checked
=============

None of these layouts had a whole sign-off run. route_10's slack, electrical,
parasitics and corners checks were run by the sign-off command (``--only``)
and passed (63 of 63 slack items). The global route of route_10 was not rerun
with the whole route after repair in the flow. The placed count stays above
the limits file's ceiling of 100,000 (signoff/pending).

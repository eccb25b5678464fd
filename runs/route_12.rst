==============================================================
route_12   SHIFT constraints, clock pairs, release layout
==============================================================

route_12 is the layout of the release. It was built from synthesis to GDS
with ``make gds`` and 8 threads on the working tree of commit 4333adc (14
minutes), and again by the release run from a clean clone of commit 34228e6,
whose flow inputs are the same. Both builds gave the same DEF, netlist and
parasitics, apart from the date in the SPEF header. The RTL is that of
4e2db36, as on route_11. Only the constraints changed.

1 SHIFT endpoints
=================

In SHIFT a fresh OpenSTA session (version 3.1.0) with the routed netlist and
the mode SDC left 18,496 endpoints unconstrained on route_11, and OpenROAD's
timer gave the same count on the routed DEF. One of them was traced: the SI
pin of u_tx_sched.u_icrc.state[9] is clocked from clockgate$_1661/GCLK, a
clock gate (ICGx2) on a leaf of the core tree. With scan_en held at 1 on the
port, ``report_disabled_edges`` gave::

    clockgate$_1661 CLK GCLK constant SE=1

The kit's clock gate has three CLK to GCLK arcs: two falling arcs, each with a
condition, and one rising arc with none. OpenSTA turns the rising arc off when
SE is a constant 1, so no rising edge of clk_core reaches the registers behind
any clock gate, and their D and SI checks have no clock. Sign-off's session
times them, so the two sessions part at the clock gates.

The SHIFT SDC now holds scan_en at 1 on the SE pins of the 25,424 scan flops
and leaves the port free, with the scan port budget on it. The clock gates
then pass clk_core, and their SE checks are timed from scan_en like those of
scan_in. On route_11 with the new SDC the fresh session found 60,304 endpoints
in place of 56,854 and left only mac_clk unconstrained.

.. table:: Table 1. SHIFT endpoints in a fresh OpenSTA session, slow corner

   ==================================  ==================  ==================
   Figure                              route_11, old SDC   route_12, new SDC
   ==================================  ==================  ==================
   Unconstrained endpoints             18,496              0, and mac_clk
   SI pins timed                       10,241 of 25,424    25,424 of 25,424
   Lockup latch D pins timed           not counted         92 of 92
   ==================================  ==================  ==================

The route_11 counts are those of the session on route_11 before the change
(the SI pins timed are the 25,424 SI endpoints less the 15,183 unconstrained).
The route_12 counts come from ``make handoff-check``, in the mode SDC and in
the hand-off copy at both corners. Sign-off's own SHIFT session on route_11
timed 25,424 SI pins and 103 latch D pins, the scan flops and the lockup
latches of that layout (signoff_7, timing/SHIFT/SS/sta.tsv).

The hand-off constraints check now fails on any unconstrained endpoint except
mac_clk, the forwarded clock, and apb_pprot, which is not read. On a SHIFT
copy with scan_en held at the port again (``make handoff-shift-case``) it
failed with 18,787 unconstrained endpoints, 10,234 of 25,424 SI pins and 7 of
92 lockup D pins timed.

2 Clock pairs
=============

The FUNC_LO SDC bounded clk_core to clk_emu and pclk and clk_hi to clk_lo, but
not clk_core, clk_lo's copy in that mode, to clk_hi. That pair is joined only
by one scan link, from a lockup latch of the core tree to the SI pin of a
feedthrough register. The kit's scan flops keep their SI check with SE at 0,
so signoff_7 timed it on the nearest edges of the two clocks, and it gave the
block's worst setup slack, +6.9 ps. Two more scan links, clk_hi to clk_emu and
clk_emu to pclk, were timed as synchronous in both functional modes and in the
flow.

``make clock-pairs`` now lists every launch and capture pair of the flow SDC
and of each mode, with its relation, and fails on an asynchronous pair timed
as synchronous, on a bound inside one source and on a pair that a mode and
the flow treat in other ways. On route_11 with the old SDCs it reported the
three links. The three pairs are now bounded in the flow and in FUNC_HI and
FUNC_LO, and the check passes on route_12. It was seen to fail on the FUNC_LO
SDC without its clk_core to clk_hi bound. The integration notes (Section 3.6)
give the table.

3 Layout
========

The flow SDC's new bounds changed global placement, so route_12 differs from
route_11 from placement on. The scan chains were stitched with the new SHIFT
SDC, which times the links behind clock gates too.

.. table:: Table 2. route_11 against route_12

   ==============================  ===========  ===========
   Figure                          route_11     route_12
   ==============================  ===========  ===========
   Placed standard cells           107,588      109,287
   Hold buffers                    7,740        8,807
   Lockup latches                  103          92
   Cell area, um2                  32,210       32,397
   Global route overflow, final    1 edge       1 edge
   Detailed route violations       0            0
   Flow setup, worst of modes, ps  +7.5         +33.0
   Flow hold, worst of modes, ps   +7.3         +5.6
   Core spread, FUNC_HI SS, ps     34.5         36.4
   SHIFT spread, SS, ps            47.2         42.3
   ==============================  ===========  ===========

The flow figures come from ``make timing-final`` with the 5 ps margins, and
all are met. The 1,067 more hold buffers came mostly from the tree stage
(5,003 against 4,506) and were not traced further. The last global route
reported one track over on one edge, the same as route_11. Its congestion
report holds the 11 markers of an earlier pass, as the router's warning
GRT-1279 says.

4 Timing model probe
====================

On route_11 the SHIFT slow model's setup figure at mac_rx_tdata[0] was 6.2 ps
from the routed one, past the 5 ps tolerance. The routed probe timed the input
with the mode's budget, which counts from the clock pin of a reference
register. That launch path shares the core tree with the capture register, so
the timer took clock reconvergence pessimism off the path (6.6 ps on route_11,
7.7 ps on route_12), which no arc of a timing model can carry. The probe now
times each input from the clock at the block's pin, as the model's arcs are
written. On route_12 the figure is -143.9 ps in the model and -143.5 ps routed,
and -151.3 ps with the old probe. Every figure of the check is now within
4.7 ps. The largest differences, 4.3 to 4.7 ps, are those of the clk_hi paths
in FUNC_HI and FUNC_LO at the slow corner, where the model's clock arrives
about 4.5 ps later than the routed clock, and their cause was not found.

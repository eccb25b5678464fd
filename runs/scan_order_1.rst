==============================================================
scan_order_1   scan chains restitched by clock leaf
==============================================================

1 Cause
=======

The scan stage stitches the chains by location after the first global
placement, before any clock tree exists. Neighbours in a chain then often hang
on different leaves of the tree, and a scan input path is a bare QN to SI wire
of about 1 ps. Wherever the capturing register is clocked later than the
launching one, the 10 ps hold uncertainty and the repair's 15 ps margin are
met with hold buffers. On the reference build of the current design
(the cts stage of the route_6 flow), 16,863 of the 20,941 cells
that the hold repair inserted after the tree drive a scan input, directly or
through other hold buffers.

The worst FUNC_HI hold path at the fast corner ended at a scan input as well,
although FUNC_HI holds scan_en at 0::

    Startpoint: u_engine.u_staging.packet_last_q[47]$_DFFE_PP_
    Endpoint: u_engine.u_staging.packet_length_q[40][10]$_DFFE_PP_
      38.4  220.2 v u_engine.u_staging.packet_last_q[47]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       1.6  221.8 v u_engine.u_staging.packet_length_q[40][10]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
            15.0   slack (MET)

The constant does reach the flops. scan_en is buffered by the placement
repair, and report_disabled_edges on that database lists the buffer's output
and both SE-conditioned SI arcs as disabled::

    rebuffer20266/Y u_engine.u_staging.packet_length_q[40][10]$_DFFE_PP_/SE constant Y=0 SE=0
    u_engine.u_staging.packet_length_q[40][10]$_DFFE_PP_ CLK SI when: !D*SE constant
    u_engine.u_staging.packet_length_q[40][10]$_DFFE_PP_ CLK SI when: D*SE constant

The kit's Liberty gives SI three hold arcs (and three setup arcs): one with
``when : "(D * SE)"``, one with ``when : "(!D * SE)"`` and one with no
condition at all. The timer disables each conditioned arc whose condition is
constant 0 and keeps the arc without a condition, so report_edges still shows
an enabled check::

    CLK -> SI hold
      ^ -> ^ -2.40:-2.56
      ^ -> v 6.20:5.73

The flop's next state in the same Liberty is
``(!D * !SE) + (!D * !SI) + (SE * !SI)``, which reduces to ``!D`` with SE at 0,
so SI cannot reach the flop's state in either functional mode and the check
is not a real one there.

2 Fix
=====

- ``flow/scan_order.tcl`` runs in the cts stage after the trees are built and
  the macro clock pins moved, before any timing repair. It reads the tree
  database with placement parasitics and the SHIFT constraints at both
  corners. It takes every scan input and the chain ends off their nets and
  removes the buffers and inverters left without a load (13 synthesized
  cells, 109 rebuffer, 2 load_slew and 3 clock buffers, and the three old
  lockup latches). The registers are then grouped by the clock net at their
  CLK pin (3,506 leaves), the leaves of each of the four clock trees ordered
  in a snake of 20 um bands over the die by the centre of their registers,
  and the registers of one leaf chained nearest first. A tree's snake runs
  backwards when that brings its first leaf nearer the end of the tree
  before it. The order is cut into 16 chains of 1,583 registers (the last
  1,577), each fed from the existing scan_in buffers and ending at the plain
  buffer that carries scan_out[i].
  scan_chains.txt is rewritten in the same format, with the clock mux as the
  root name of the core registers.
- Each link between two leaves is timed in SHIFT before any latch goes in. A
  link with negative hold slack at either corner, and every change of clock
  tree, gets a DLLx1 latch named scan_lockup_<chain>_<index> on the launching
  register's own leaf net. Links with positive slack under the repair margin
  are left to the hold repair, because one delay cell (0.058 um2) costs about
  a quarter of a latch (0.219 um2). The limit is ``lockup_slack`` in
  ``flow/settings.tcl``.
- The repair that followed the tree moved from ``flow/cts.tcl`` to
  ``flow/cts_repair.tcl``, unchanged except that it reads the constraints
  after the placement parasitics and writes the cell usage before the repair,
  the power report and the count of hold buffers.
- The FUNC_HI and FUNC_LO constraints disable the CLK to SI arcs of the scan
  flop cells. The conditioned pair is already off there, so only the
  unconditioned pair is removed. SHIFT and the merged flow constraints keep
  every SI check.

The stage was run five times in one build folder. Only the last is kept,
and the earlier ones are listed here.

- Run a read the flow constraints in the repair session before the
  parasitics. The port budgets then counted from a register picked on a
  design without wires, and the cts timing showed emulator input ports at
  -33.2 ps of hold in FUNC_HI at the fast corner. The order was corrected.
- Run b had every tree's snake start at the south edge. Its repair ended with
  one setup violation under the merged constraints (-53.6 ps, -42.2 ps after
  the hold repair): the latch where chain 15 passes from the core tree to the
  feedthrough tree, launched by clk_core_lo's falling edge and captured by
  clk_hi.
- Run c let a tree's snake run backwards when that starts it nearer the end of
  the tree before it. The same latch path stayed at -54.1 ps.
- Run d clocked the latches at a change of tree from the root of the
  launching tree. Setup was then repaired, but the hold repair put 390 ps of
  delay cells (slow corner) behind that latch and the path ended at
  -114.8 ps. The merged constraints time clk_core_lo against clk_hi as
  related clocks. By their edges the path must then arrive after clk_hi
  where a falling edge of clk_core_lo meets a rising edge of clk_hi
  (4,000 ps), and within 200 ps of the falling edge at 800 ps, at both
  corners. This was dropped.
- Run e is the code of run c, run again, and is the result below.

3 Results
=========

Both columns are the cts stage with the same synthesized netlist and
placement (place.def is identical byte for byte). "Before" is the reference
build, and "after" is run e, made with ``make cts`` and ``make timing-cts``
at 4 threads. Table 1 gives the figures. Cell figures
exclude macros and tap cells, and hold buffers are the instances named hold*
that the repair inserted. Leakage is report_power at the slow corner with the
flow constraints and placement parasitics. Timing is the setup and hold of
each mode, one mode and corner a session. The last row is the worst setup
slack of the repair session under the merged flow constraints.

.. table:: Table 1. Clock tree stage before and after the restitching

   ============================================  ====================  ====================
   Figure                                        Before                After (run e)
   ============================================  ====================  ====================
   Hold buffers inserted after the tree          20,941                13,272
   Of which drive a scan input                   16,863                8,846
   Hold buffer area, um2                         1,405.9               884.0
   Lockup latches                                3                     232
   Standard cells after the repair               121,100               113,822
   Standard cell area after the repair, um2      18,918.0              18,512.3
   Design area, um2 (utilization)                33,004 (61%)          32,598 (60%)
   SLVT cells                                    9,524                 12,409
   Leakage, slow corner, mW                      3.52                  3.70
   Chain lengths                                 1,583 (last 1,577)    same
   FUNC_HI setup, slow, ps                       +12.0                 +8.6
   FUNC_LO setup, slow, ps                       +35.4                 +19.4
   FUNC_HI and FUNC_LO hold, fast, ps            +15.0                 +15.0
   SHIFT hold, fast, ps (TNS)                    -4.2 (-135.1)         -5.0 (-186.5)
   SHIFT hold, slow, ps (TNS)                    -8.5 (-20.3)          -6.5 (-23.6)
   Global route overflow, tracks                 185                   118
   Hold buffers after the global route repair    22,711                14,081
   Worst setup, merged constraints, ps           +11.97                -54.05
   ============================================  ====================  ====================

Runs b, c and d inserted 13,368, 13,272 and 13,097 hold buffers, with 249,
232 and 232 lockup latches.

The hold slack of the 3,504 links between leaves, as scan_order.rpt gives it
before any latch, explains most of what is left::

    links between leaves 3504, worst hold slack -100.7 ps before latches
    lockup latches       232, below 0.0 ps or across domains
      below 0 ps     231
      0 to 10 ps     1084
      10 to 20 ps    1763

Within one leaf the launching and capturing registers share a clock net, and
the slack of a scan input is the flop's own clock-to-QN less its hold time and
the uncertainty, about 16 ps on SDFHx1_ASAP7_75t_L at the fast corner. A
probe of a trial restitching of the reference tree found 6,654 scan inputs of
one leaf between 10 and 15 ps, under the repair's 15 ps margin. They take a
delay cell each whatever the order, and they make up most of the 8,846.

The worst FUNC_HI hold path at the fast corner now ends at the D pin of a
lockup latch (scan_lockup_8_130, 15.0 ps). The worst SHIFT hold paths at both
corners end at synchronizer first stages (u_emu_bridge.u_rx_pop_sync,
u_regs.u_status_sync), as before, and none of the first three ends at a scan
input.

The scan shift simulation passed every chain of the restitched netlist
(written from cts.odb) with scan_chains.txt from the same build, and the
swapped-input case failed chains 2 and 9 as it should::

    make scan-shift CHECK_NETLIST=.../flow/cts.v SCAN_CHAINS=.../flow/scan_chains.txt
       15       1577        2           3172       0  PASS
    SCAN SHIFT PASS
    make scan-shift-case (same netlist and chains)
    chain 2: 1939 wrong, missing or unknown bits
    chain 9: 1520 wrong, missing or unknown bits

4 Open and not checked
======================

- The lockup latch from the core tree to the feedthrough tree misses setup
  by 54.05 ps under the merged constraints, and the repair after the tree
  gives up on it (``Unable to repair all setup violations``). The path runs in
  no mode: FUNC_LO no longer times SI, and SHIFT clocks both trees from
  scan_clk. Listing clk_core_lo to clk_hi among the bounded crossings of the
  merged constraints would remove it. That file is also an input of
  synthesis, and the change was not made here.
- The setup margin fell, FUNC_HI from +12.0 to +8.6 ps and FUNC_LO from +35.4
  to +19.4 ps at the slow corner, and the repair left 2,885 more SLVT cells,
  so leakage rose by 0.18 mW although 7,278 fewer cells were placed. Whether
  the unrepaired latch path drives this was not examined.
- ``make timing-cts`` exits with an error before and after, on the emulator
  spread (82.8 ps fast, 97.4 ps slow) and the SHIFT spread (99.6 ps fast,
  119.6 ps slow after, 97.2 and 119.6 ps before) against the 80 ps budget.
- SHIFT hold at the cts stage is worse in total (-186.5 against -135.1 ps at
  the fast corner). The worst paths are the same synchronizer first stages,
  which the ECO passes mended on route_6. They were not followed further.
- The scan shift check compares chain lengths and that every listed register
  exists, but not the order. It also passed the placed netlist, whose order is
  the old one, against the new scan_chains.txt, so it cannot catch a chains
  file that no longer matches the netlist.
- The disabled SI arcs in the functional constraints rest on the Liberty
  function above. No simulation or equivalence run was made for this change.
- ``make grt`` ran on run e. Its repair left the same latch path at
  -16.14 ps under the merged constraints (the reference ended at +17.00 ps).
  The detailed route, the ECO, sign-off, the early sign-off check and the
  floorplan check on the routed design were not run, so the placed count at
  the end of the flow is not known.

==============================================================
tsa integration notes
==============================================================

1 Block
=======

The tsa block is one flat hard macro for each 200GbE port of the chip. It sits
between the port's MAC client on its west edge and the emulator link and APB
on its east edge, and the switch-to-host DMA bus crosses it from north to
south. Signals are routed on M1 to M7 inside the block, and M8 and M9 carry
its power mesh. The planned core is about 230 x 178 um (doc/plan.rst Section
12.1). The outline is fixed at RTL freeze, and the measured size is recorded in
runs/ and given by the LEF abstract.

The chip must not route signals over the block. It connects the block only
at its 2,005 edge pins and at the bumps over its M9 straps. The LEF abstract
obstructs M1 to M7 over the whole block, but M8 and M9 only where the block's
power straps lie, so the chip's router must be kept off the block on M8 and
M9 by the chip's own settings.

2 Clocks
========

The chip supplies five clocks. Table 1 gives what each must meet at the
block's pin.

.. table:: Table 1. Clocks supplied by the chip

   ========  =========  =============  ============================================
   Port      Frequency  Source         Requirement
   ========  =========  =============  ============================================
   clk_hi    1.0 GHz    port PLL A     high and low phases at least 450 ps, jitter
                                       within the 30 ps setup uncertainty
   clk_lo    625 MHz    port PLL B     asynchronous to clk_hi, jitter within the
                                       50 ps setup uncertainty
   clk_emu   200 MHz    emulator link  the clock of the emulator's link registers,
                                       jitter within the 150 ps setup uncertainty
   pclk      100 MHz    APB            the APB requester's clock, jitter within the
                                       300 ps setup uncertainty
   scan_clk  100 MHz    test           used only with scan_mode at 1
   ========  =========  =============  ============================================

The block selects clk_hi or clk_lo as its core clock with CONTROL.CLOCK_SELECT
and switches without a glitch (doc/interface.rst Section 7.2). The
feedthrough always runs on clk_hi, so clk_hi must run in both functional modes.
All four functional clocks must run whenever the block is in use, and each
must run when its reset is released.

The MAC client runs on mac_clk, which is clk_core forwarded from a leaf of the
block's core tree. That leaf is balanced to the mean arrival at the block's
registers, so the edge at the mac_clk pin is the edge that the MAC budgets of
Section 9 count from. mac_clk follows a clock switch. It stops for up to
12.8 ns and then runs at the new period, so the MAC client must take a stopped
clock and a change of period. At 200 Gbit/s a gap of 12.8 ns is 320 bytes, or
10 beats, which the MAC client must hold on its line side. It must keep the
frame spacing of Section 9 while it catches up afterwards.

3 Resets
========

The block has four active-low resets, one for each clock domain. Each may be
asserted at any time without regard to its clock, except that rst_emu_n must
fall as Section 4 says, and each is released through a synchronizer inside the
block. What each reset does alone and the first cycle in which each port then
accepts a transfer are given in doc/interface.rst Tables 8 and 9.

A reset must stay low over at least two rising edges of its own running
clock, because the datapath registers reset synchronously. For rst_core_n the
clock is clk_core, which has no edge during a clock switch.

At power-up the resets are released in this order:

1. All four resets are low and all four functional clocks are running and
   stable.
2. presetn is released. The clock mux was set to clk_hi while presetn was
   low, so clk_core now runs.
3. rst_ft_n is released.
4. rst_core_n and rst_emu_n are released, in either order. The core clears
   its QP table before mac_rx_tready rises, and the link returns its credits,
   in the cycles that doc/interface.rst Table 8 gives.
5. Software writes TIMEBASE and TIMEOUT if the reset values do not suit, and
   the QPs are set up through QP_COMMAND or QP_SETUP flits.

Only step 2 must come before step 4, because rst_core_n acts only while
clk_core runs. Later, each reset may be used alone in mid-traffic. After
rst_core_n alone all QPs are FREE, and the emulator must set its QPs up again.
The block announces this on the link with an ERROR flit of code 3 before any
other flit (interface specification, Table 9), and STATUS.CORE_RESET shows it
on the APB.

4 Emulator link
===============

Both ends of the link reset together on rst_emu_n, which the emulator must
also apply to its own link logic. The credit exchange then serves as the
handshake that shows each side the other is out of reset. Each direction has a
64-flit receiving FIFO, and the emulator's receiving FIFO must also hold 64
flits. After the release:

1. Each sender starts with no credits.
2. Each receiver returns its 64 credits one a cycle. The block returns its
   first credit at its own edge 3 and counts credits from its own edge 2,
   edge 0 being the first edge at which its synchronizer samples rst_emu_n
   high (interface specification, Table 8).
3. A sender may send a flit in the cycle after it receives a credit, and only
   while it holds one.
4. A packet that was partly sent in either direction when the reset came is
   dropped. The emulator must hand over again each packet whose END flit it
   had not sent, and the block sends again from its receive half each
   delivery that it had not sent whole.

The emulator must return no credit that reaches the block before the block's
edge 2, and it must count the block's credits from the block's edge 3 at the
latest. A credit that either end misses is lost to its sender until the next
link reset. When the release reaches both ends within one clk_emu period, an
emulator that returns its first credit at its own edge 4 after the release,
and counts credits from its own edge 2, meets both rules.

Both ends must decide by the same rule which flits were sent: a flit is sent
when a rising edge of clk_emu takes it with valid high while rst_emu_n is
high. They agree only when rst_emu_n falls at both ends between the same two
rising edges of clk_emu, far enough from both that each end applies the reset
to its link registers before the next edge. The chip must therefore drive
rst_emu_n from a register on the falling edge of clk_emu, with a skew of
rst_emu_n and clk_emu between the two ends that is small against half a period
(2.5 ns). If rst_emu_n falls at a rising edge, the two ends can disagree about
the flit at that edge. A delivery can then reach the emulator twice, and a
packet, COMPLETION or QP_SETUP from the emulator can be lost or taken twice (a
lost COMPLETION leaves PEND too high until the QP is set up again). The link
carries no sequence numbers, so neither end can detect this.

The notices in the block's transmit FIFO (ACKED, ERROR of codes 1 and 2, and
CNP_RECEIVED) are lost at a link reset and are not sent again. A later ACKED
of the same QP covers a lost one, but a QP with nothing more outstanding gets
none. After each link reset the emulator must therefore take the state of
every QP with requests outstanding from its QP record, which software reads
back with QP command 2. A PSN behind UPSN has been acknowledged, and STATE
ERROR means that the chain was freed at retry exhaustion. An ERROR flit of
code 3 that a link reset removed is sent again by the block.

Only rst_emu_n restarts the credits. rst_core_n leaves the link running, the
block discards the emulator's flits while it is asserted and then up to the
end of the message that it cut, and their credits return as usual. A delivery
that rst_core_n cuts short ends with an END flit whose abort bit is set, and
the emulator must discard that packet.

Deliveries that were whole in the block's transmit FIFO when rst_core_n was
asserted are still sent, but a link reset before they leave loses them,
because the core reset emptied the receive half. They had been acknowledged
to the fabric, so the emulator must treat the state of those QPs as unknown
and set them up again, as it does after the ERROR flit of code 3.

The link keeps its full rate while a credit takes at most 64 clk_emu cycles
to return. After the block's share, the emulator's wires and logic may take up
to 58 of them (doc/plan.rst Section 10.3).

While a QP has an RDMA READ outstanding, the block holds that QP's ACK, NAK
and RNR NAK in its shared response queue until the READ's last response has
been sent, and with held responses on seven QPs it drops every request that it
receives (interface specification, Section 4.2). The emulator must therefore
hand over READ responses well within the requesters' retry time (retry
timeout times retry count), and it should hand them over ahead of its own new
requests, because the block reads the emulator's FIFO in order and only while
five transmit pages are free. Where that cannot be met, fewer than seven QPs
may have READs outstanding at once.

5 Power
=======

The block has one supply, VDD and VSS, with no power domains or switches. It
assumes bumps on a 40 um array for each rail over the whole block, and it is
fed at points on its M9 straps under each bump's pad. The chip's bump map must
therefore line up with the block's M9 straps, whose positions the LEF
abstract gives.

The static drop limit is 3% of the supply on each rail, counted from the bump
to the cell rail. The block's grid takes 2.0% of it, from the feed points down,
and the bump, package and chip supply above the pad must stay within the other
1.0%. The block's figures assume 6 mW for each 256x256 macro and 2 mW for each
other macro at 1.0 GHz, 38 mW for the 11 macros, and the logic's power from the
testbench workload. The block's sign-off drop figure is recorded in runs/.

6 Pins
======

Pins on the north and south edges are on M5, and pins on the west and east
edges on M4. Table 2 gives the order along each edge. Bits of a bus are placed
in ascending order, and the LEF abstract gives the position of each pin.

.. table:: Table 2. Pin order

   =====  ==========  ================================================================
   Edge   Direction   Order
   =====  ==========  ================================================================
   North  west to     dma_in_data[255:0], then clk_hi, clk_lo, clk_emu, pclk, scan_clk
          east        and rst_ft_n at the centre, then dma_in_data[511:256] and
                      dma_in_valid
   South  west to     scan_mode, scan_en, scan_in[7:0] and scan_out[7:0] at the west
          east        end, dma_out_data and dma_out_valid each directly below its
                      dma_in bit, scan_in[15:8] and scan_out[15:8] at the east end
   West   north to    ``mac_rx_*`` (tdata, tkeep, tlast, tuser, tvalid, tready), then
          south       mac_clk and rst_core_n at the centre, then ``mac_tx_*`` (tdata,
                      tkeep, tlast, tvalid, tready)
   East   north to    presetn and ``apb_*``, then rst_emu_n, ``emu_rx_*`` and
          south       ``emu_tx_*``
   =====  ==========  ================================================================

The DMA bus passes straight through, so the chip's DMA source must lie north of
the block and its sink south of it, with bit i of both in the same column. The
MAC client must be placed next to the west edge, because its budget assumes
an adjacent neighbour.

7 Hand-off views
================

``make handoff`` builds the views of Table 3 into build/flow/handoff/ from the
routed database, after the flow has run, and then reads the abstract, the
constraints and the timing models back as Sections 7.1 to 7.3 describe. Each
read-back check fails the target. ``make signoff`` runs it too. None of these
files is committed, and each is rebuilt from a clean checkout.

.. table:: Table 3. Hand-off views

   ===============  =========================  ==================================================
   View             Files                      Contents
   ===============  =========================  ==================================================
   GDS              tsa.gds                    the routed block merged with the kit's cells, with
                                               empty cells for the four kinds of kit macro
   LEF abstract     tsa.lef                    outline, pins, obstructions on M1 to M7 over the
                                               whole block and on the M8 power straps, and the M9
                                               straps as the VDD and VSS pins
   Liberty          tsa_MODE_CORNER.lib        one for each of FUNC_HI, FUNC_LO and SHIFT at the
                                               slow (SS) and fast (FF) corners, six in all, each
                                               naming its mode and case values in its header
   Netlist          tsa.v                      final Verilog netlist with scan chains, macros as
                                               instances
   Parasitics       tsa.spef                   extracted from the routed block, one file, since
                                               the kit has one set of RC rules
   Constraints      tsa_MODE_CORNER.sdc        one for each mode at each corner, with the port
                                               budgets resolved to clock pins of the netlist's
                                               registers, standing alone with tsa.v and tsa.spef
   Clock switch     build/checks/mux_switch/   the clock switch simulation in both directions
                    clock_switch.rpt           under traffic, written by ``make mux-switch``
   ===============  =========================  ==================================================

The read-back checks write their reports into build/flow/handoff_checks/. The
figures in Tables 4 to 6 come from a ``make handoff`` run on the routed
database of route_6. Those of the views written with the derates on and of the
copies made in the router's session come from single runs of the same scripts
on the same database.

The kit's macros are stand-ins without layout. A chip that uses real memories
must replace the four kinds of macro in the GDS and check the block again.

7.1 Constraints
---------------

The mode SDCs in constraints/ compute their port budgets while they are read,
from the mean clock arrival at the block's registers, with a procedure that
the sign-off command supplies. The hand-off copies hold the result instead.
Each budget counts from the clock pin of one register of tsa.v, the one that
the procedure picks in an OpenSTA session on tsa.v and tsa.spef at the copy's
corner, and the clocks are set propagated without condition. The procedure
picks another register at each corner, so each mode has one copy for each
corner. With the slow corner's copy read at the fast corner, the worst hold
slack of SHIFT moved by 3.0 ps. The copies source no file and hold no path of
this machine. Each names its origin in its header.

Each copy is read in a fresh OpenSTA session with tsa.v, the kit's Liberty of
its corner and tsa.spef, and the mode's own SDC in a second session of the
same set-up. The check fails when reading the copy gives a warning or an
error, when the copy leaves an endpoint unconstrained that the mode SDC
constrains, or when the worst setup or hold slack of the copy differs from
that of the mode SDC by more than 1 ps. The mac_clk port carries the forwarded clock and is reported
as an unconstrained endpoint with either SDC, so a port that is the source of
a clock is passed over. Table 4 gives the results at both corners.

.. table:: Table 4. Worst slack and unconstrained endpoints, mode SDC against hand-off copy

   =======  ======  =============  =============  ============  ============  =========  =========
   Mode     Corner  Setup mode ps  Setup copy ps  Hold mode ps  Hold copy ps  Open mode  Open copy
   =======  ======  =============  =============  ============  ============  =========  =========
   FUNC_HI  slow    2.333          2.333          16.740        16.740        0          0
   FUNC_HI  fast    242.024        242.024        10.105        10.105        0          0
   FUNC_LO  slow    90.977         90.977         16.740        16.740        0          0
   FUNC_LO  fast    242.024        242.024        10.105        10.105        0          0
   SHIFT    slow    643.819        643.819        16.926        16.926        18,552     18,552
   SHIFT    fast    789.823        789.823        8.823         8.823         18,552     18,552
   =======  ======  =============  =============  ============  ============  =========  =========

In SHIFT, OpenSTA leaves 18,552 endpoints unconstrained under the mode SDC
itself (15,331 SI pins, 3,083 D pins, 128 emu_tx_data and 10 scan_out ports), where the router's timer reports only mac_clk and the unloaded
apb_pprot inputs. The check lists them as open rather than failing on them,
and the cause is not yet known. The specification's rule of no unconstrained
endpoint is therefore met in FUNC_HI and FUNC_LO, and unmet in SHIFT in
OpenSTA.

The budget procedure leaves the SRAM macros out of the mean in the router's
session, but cannot tell them from registers in OpenSTA, so the two pick
different reference registers. In SHIFT the router's pick for clk_core is a
register that OpenSTA does not reach with clk_core. A copy made from the
router's picks left the 291 MAC input registers unconstrained in SHIFT and
moved the worst hold slack by up to 1.09 ps, so the copies are made in
OpenSTA. In FUNC_HI at the slow corner the two picks differ in worst hold
slack by 0.45 ps.

The check was seen to fail on a bad input. The slow corner's copy of FUNC_HI
without the two output delays of the DMA outputs (tests/cases, ``make
handoff-sdc-case``) failed with 513 unconstrained endpoints, starting
with ``dma_out_data[0]``.

7.2 Timing models
-----------------

Each Liberty view is written in a session that loads only its own mode and
corner, because a session with several corners gives each view the slow
corner's clock-to-output. The views are written from the mode's constraints
without the port driving cells, which the chip's own constraints supply, and
they include the block's clock insertion delay as the clock pins' minimum and
maximum clock tree paths.

The views carry no OCV derate. The block's 5% derate on cells and nets and the
10% on the SRAM macros are not in the arcs, so the chip's own derates must
cover them. The derates are taken off in the session before the view is
written, because the timer adds them to the setup and hold arcs of the inputs
but not to the delay arcs. With the derates left on, the FUNC_HI slow view of
route_6 was 16 to 22 ps stricter than the underated routed timing at the
inputs and within 4 ps of it at the outputs. The kit's SRAM macros have
typical timing only, so the views rest on typical SRAM views at both corners
and their figures through the macros are estimates.

Exceptions that name -to or -through points (the scan outputs' bound, the
clock-pair crossings) are left out of the views, which makes those arcs
stricter than sign-off.

The check parses each view and requires the following:

* every signal pin of the LEF abstract,
* a clock pin for every clock that the mode creates at a port, and minimum
  and maximum clock tree paths on each clock pin that any arc refers to,
* a setup arc on every data input, and a hold arc on every one that has no
  hold false path in the mode,
* a delay arc on every output,
* the mode and each of its case values in the header.

Inputs held by case analysis and apb_pprot, which drives nothing, have no arc
and are passed over.

Each view is then read into a fresh OpenSTA session with a wrapper netlist that
instantiates tsa as one cell, with the mode's port clocks, drivers and loads,
clocks propagated and a zero port delay on each probed port. Its figures are
compared with those of the routed block in a session with tsa.v, tsa.spef and
the hand-off SDC, without derates. The setup figure is the time by which data
must reach the pin before the clock edge at the block's clock pin, negative
where it may come later. The hold figure is the time for which it must stay
after that edge, and the output figures are the latest and earliest arrival
at the pin after the edge. A figure more than 5 ps from the routed one fails.
Table 5 gives the results. One figure misses: the SHIFT slow view's setup
figure at mac_rx_tdata[0] is 5.9 ps stricter than the routed one, so ``make
handoff`` fails on it. Its cause is not known. Every other figure is within
3.7 ps of the routed one. The setup figures at dma_in_data[0] and the earliest
outputs are up to 3.4 ps in the views' favour, and the chip's margins must
cover that. The check was seen to fail on a FUNC_HI slow view written with the
derates on and without the header note, on its setup and hold figures and on
each missing case value.

.. table:: Table 5. Timing models against the routed block, ps

   ============  ===============================  ======  ======  ==========
   Model         Figure                           Model   Routed  Difference
   ============  ===============================  ======  ======  ==========
   FUNC_HI slow  setup at dma_in_data[0]          -127.6  -124.2  -3.4
   FUNC_HI slow  hold at dma_in_data[0]           177.7   174.5   3.3
   FUNC_HI slow  latest output dma_out_data[0]    564.7   561.1   3.7
   FUNC_HI slow  earliest output dma_out_data[0]  539.3   536.2   3.1
   FUNC_HI slow  setup at mac_rx_tdata[0]         -84.5   -84.5   -0.1
   FUNC_HI slow  latest output mac_tx_tdata[0]    421.8   418.2   3.6
   FUNC_HI fast  setup at dma_in_data[0]          -102.5  -99.1   -3.4
   FUNC_HI fast  hold at dma_in_data[0]           126.4   122.9   3.4
   FUNC_HI fast  latest output dma_out_data[0]    330.7   326.9   3.7
   FUNC_HI fast  earliest output dma_out_data[0]  317.9   314.7   3.2
   FUNC_HI fast  setup at mac_rx_tdata[0]         -86.7   -85.3   -1.4
   FUNC_HI fast  latest output mac_tx_tdata[0]    255.0   251.3   3.7
   FUNC_LO slow  setup at dma_in_data[0]          -127.6  -124.2  -3.4
   FUNC_LO slow  hold at dma_in_data[0]           177.7   174.5   3.3
   FUNC_LO slow  latest output dma_out_data[0]    564.7   561.1   3.7
   FUNC_LO slow  earliest output dma_out_data[0]  539.3   536.2   3.1
   FUNC_LO slow  setup at mac_rx_tdata[0]         -81.0   -82.2   1.2
   FUNC_LO slow  latest output mac_tx_tdata[0]    419.1   415.9   3.2
   FUNC_LO fast  setup at dma_in_data[0]          -102.5  -99.1   -3.4
   FUNC_LO fast  hold at dma_in_data[0]           126.4   122.9   3.4
   FUNC_LO fast  latest output dma_out_data[0]    330.7   326.9   3.7
   FUNC_LO fast  earliest output dma_out_data[0]  317.9   314.7   3.2
   FUNC_LO fast  setup at mac_rx_tdata[0]         -84.1   -83.4   -0.7
   FUNC_LO fast  latest output mac_tx_tdata[0]    252.9   249.4   3.5
   SHIFT slow    setup at dma_in_data[0]          -200.0  -199.5  -0.4
   SHIFT slow    hold at dma_in_data[0]           255.3   255.3   -0.0
   SHIFT slow    latest output dma_out_data[0]    642.8   642.3   0.5
   SHIFT slow    earliest output dma_out_data[0]  611.6   611.4   0.1
   SHIFT slow    setup at mac_rx_tdata[0]         -149.3  -155.1  5.9
   SHIFT slow    latest output mac_tx_tdata[0]    489.0   488.8   0.2
   SHIFT fast    setup at dma_in_data[0]          -132.8  -132.3  -0.4
   SHIFT fast    hold at dma_in_data[0]           158.3   158.0   0.3
   SHIFT fast    latest output dma_out_data[0]    362.6   362.1   0.5
   SHIFT fast    earliest output dma_out_data[0]  348.3   348.1   0.2
   SHIFT fast    setup at mac_rx_tdata[0]         -127.1  -130.6  3.5
   SHIFT fast    latest output mac_tx_tdata[0]    297.2   296.6   0.6
   ============  ===============================  ======  ======  ==========

7.3 LEF abstract
----------------

The abstract is parsed and compared with the routed DEF. The check requires
the LEF size to equal the die, every signal pin of the DEF with its direction,
layer and rectangle, each pin on exactly one edge in the layer of that edge
(M5 on the north and south edges, M4 on the west and east), M1 to M7
obstructed over the whole die, the M8 obstructions equal to the DEF's M8 power
stripes, and the VDD and VSS pins equal to its M9 stripes, with no
obstruction on M9. Table 6 gives the result.

.. table:: Table 6. LEF abstract against the routed DEF

   ============  =========================  ====================
   Item          LEF                        DEF
   ============  =========================  ====================
   size          272.970 x 206.280 um       272.970 x 206.280 um
   signal pins   2005                       2005
   east edge     354 on M4                  354 on M4
   north edge    519 on M5                  519 on M5
   south edge    547 on M5                  547 on M5
   west edge     585 on M4                  585 on M4
   obstructions  M1 to M7 whole die         die area
   M8 straps     20 obstructions            20 power stripes
   M9 straps     13 VDD and VSS pin shapes  13 power stripes
   ============  =========================  ====================

The check was seen to fail on the abstract as the writer gives it, before its
whole-die cover on M8 and M9 is replaced. The whole-die obstruction on M4 and
M5 also covers the signal pins' shapes, which lie at the die edge, as the
abstract writer gives them. The chip must still route no signals over the
block on M8 and M9 (Section 1), which the abstract does not enforce there.

8 Scan
======

Scan replaces all registers except the synchronizers and the clock mux. The
registers form 16 chains of equal length, from scan_in[i] to scan_out[i], with
a lockup latch where a chain crosses from one clock tree to another. The
chain length is the scanned register count over 16 and is recorded in runs/
at the first placement.

Table 7 gives the test controls.

.. table:: Table 7. Test controls

   ==========  ==========  ====================================================
   scan_mode   scan_en     Use
   ==========  ==========  ====================================================
   0           0           functional, FUNC_HI or FUNC_LO
   1           1           shift on scan_clk, all trees on scan_clk and all
                           clock gates held open
   1           0           capture on scan_clk
   ==========  ==========  ====================================================

scan_mode must be held at 0 in functional use, and scan_en at 0 with it.
scan_mode is static and has no timing, so it must be set before scan_clk
starts. Shift is timed at 100 MHz with the budgets of Section 9. Capture is
not a timed mode, and its clock must be no faster than the shift clock. In
functional use scan_out toggles with the last register of each chain and
must be ignored.

9 What the chip must guarantee
==============================

The block meets its timing only with the outside delays, drivers and loads of
Table 8 at its ports. Budgets are maxima and count from the mean clock arrival
at the block's registers, which for the MAC interface is the edge at the
mac_clk pin. All minimum delays are 0, so an input may change at that edge.

.. table:: Table 8. Port budgets, drivers and loads

   ====================  ========  ===================  =================  ========
   Ports                 Clock     Budget in, out ns    Driver             Load fF
   ====================  ========  ===================  =================  ========
   ``mac_rx_*``,         clk_core  0.40, 0.40 in        BUFx2_ASAP7_75t_L  4
   ``mac_tx_*``                    FUNC_HI, 0.64, 0.64
                                   in FUNC_LO
   mac_clk               clk_core  forwarded clock                         4
   dma_in_data,          clk_hi    0.55                 BUFx4_ASAP7_75t_L
   dma_in_valid
   dma_out_data,         clk_hi    0.50                                    8
   dma_out_valid
   ``emu_rx_*``,         clk_emu   2.25, 2.25           BUFx2_ASAP7_75t_L  4
   ``emu_tx_*``
   ``apb_*``             pclk      5.0, 5.0             BUFx2_ASAP7_75t_L  4
   scan_in, scan_en,     scan_clk  4.0, 4.0             BUFx2_ASAP7_75t_L  4
   scan_out
   all other ports in    scan_clk  4.0, 4.0             as above           as above
   SHIFT
   clk_hi, clk_lo,                                      BUFx4_ASAP7_75t_L
   clk_emu, pclk,
   scan_clk
   rst_core_n,           none                           BUFx2_ASAP7_75t_L
   rst_ft_n, rst_emu_n,
   presetn, scan_mode
   ====================  ========  ===================  =================  ========

Besides these, the chip must:

* supply the clocks of Table 1 with their phases and jitter,
* drive each input with a cell no weaker than the one named, and load each
  output with no more than the load given,
* apply the resets as Section 3 says,
* start frames on mac_rx at least 3 core cycles apart, counted from first
  beat to first beat (interface specification, Section 3.1), also while the
  MAC client catches up after a clock switch,
* apply rst_emu_n to the emulator's end of the link together with the block,
  falling between the same two rising edges of clk_emu at both ends, and
  follow the credit rules of Section 4,
* have the emulator set up its QPs again after the ERROR flit of code 3 that
  follows a core reset, and recover its notices after a link reset as
  Section 4 says,
* have the emulator hand over READ responses as Section 4 says,
* keep the bump, package and chip supply within 1.0% of static drop, and
* place the MAC client next to the west edge and leave the block's area free
  of chip signal routing.

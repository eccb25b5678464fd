==============================================================
tsa integration notes
==============================================================

1 Block
=======

The tsa block is one flat hard macro, top module ``tsa``, that serves one
200GbE port. The chip holds four identical instances, one for each port. Each
sits between its port's MAC client on the west edge and the emulator link and
APB on the east edge, and the port's 512-bit switch-to-host DMA bus crosses it
from north to south on clk_hi. The block is built in the ASAP7 PDK for a
1.0 GHz core clock (625 MHz in FUNC_LO), holds 11 SRAM macros and is timed in
the modes FUNC_HI, FUNC_LO and SHIFT on one routed database.

Table 1 gives the main figures of the routed block.

.. table:: Table 1. Block figures

   ===============  ==================================================  ==========================
   Item             Value                                               Run
   ===============  ==================================================  ==========================
   Die              272.970 x 206.280 um (56,308 um2), fixed at RTL     route_12
                    freeze
   Core             268.650 x 201.960 um inside a 2.16 um margin        route_12
   Utilization      52.12% of the core at the floorplan                 route_12
   Signal pins      2,005 on the four edges                             route_12, ``make handoff``
   Cells            109,287 standard cells (8,807 of them hold          route_12
                    buffers, 8,188 or 7.5% SLVT), 7,275 taps, 11
                    macros
   Flow slack       setup +33.0 ps, hold +5.6 ps over every mode and    route_12,
                    corner, estimates (Section 9)                       ``make timing-final``
   Routing          signals on M2 to M7 (M1 to M7 allowed), power mesh  signoff_8, routing
                    on M8 and M9, no violation
   Worst slack      setup +45.7 ps, hold +8.4 ps over every mode and    signoff_8, slack
                    corner
   Power            96.6 mW on the workload, an estimate (Section 8)    signoff_8, power
   Static drop      1.77% (12.4 mV) on the worse rail, an estimate      signoff_8, ir
   Sign-off         SIGNOFF PASS, 28 checks passed in all three modes   signoff_8
   Release          1.0, SIGNOFF PASS with the release bars, 29 checks  release_1_0
                    passed, every recorded figure unchanged
   ===============  ==================================================  ==========================

The tables of this document give release 1.0 (route_12) unless they name
another run. The current layout, route_15 with its record run signoff_11,
is compared with them in the README's Tables 1 and 1a.

route_12 is the routed database that the flow of commit 34228e6 builds from
the RTL of commit 4e2db36. That RTL has the transmit page grants with numbered
epochs of Section 7, the macro clock pins hang on tap buffers (Section 9) and
the scan chains are stitched by clock leaf after the clock trees are built
(Section 3.5). route_11 is the routed database that ``make signoff`` builds
from a clean clone of commit 4e2db36, of the same RTL. The constraints of
route_12 differ from those of route_11 in two ways: SHIFT holds scan_en at 1
on the scan flops' SE pins instead of on the port (Section 10.1), and the scan
links between asynchronous clocks are bounded in the flow and in both
functional modes (Section 3.6). signoff_8 is the whole sign-off run on
route_12, from a clean clone of commit 34228e6, and it ends in SIGNOFF PASS.
release_1_0 is the release run of release 1.0, which built route_12 again
from a clean clone of commit f46a545 and passed with the release bars.
signoff_7 is the whole sign-off run on route_11, and its figures are those of
route_11. route_6 is the earlier routed
database of the RTL of commit 09aae74, and figures named route_6 or signoff_6
come from it.

The chip must not route signals over the block. It connects to the block only
at the 2,005 edge pins and at the bumps over the block's M9 straps. The LEF
abstract obstructs M1 to M7 over the whole block, but M8 and M9 only where the
block's power straps lie, so the chip's own router settings must keep chip
signals off the block on M8 and M9.

2 Pins
======

Pins on the north and south edges are on M5, and pins on the west and east
edges are on M4, at a pitch of 0.048 um. Bits of a bus are placed in
ascending order, and the LEF abstract gives the position of each pin. Table 2
gives the pins of each edge in their order along it.

.. table:: Table 2. Pins by edge

   =====  =====  =====  ======================================================================
   Edge   Layer  Pins   Order
   =====  =====  =====  ======================================================================
   North  M5     519    West to east: dma_in_data[255:0], then clk_hi, clk_lo, clk_emu, pclk,
                        scan_clk and rst_ft_n at the centre, then dma_in_data[511:256] and
                        dma_in_valid
   South  M5     547    West to east: scan_mode, scan_en, scan_in[7:0] and scan_out[7:0] at
                        the west end, dma_out_data and dma_out_valid each directly below its
                        dma_in bit, scan_in[15:8] and scan_out[15:8] at the east end
   West   M4     585    North to south: ``mac_rx_*`` (tdata, tkeep, tlast, tuser, tvalid,
                        tready), then mac_clk and rst_core_n at the centre, then ``mac_tx_*``
                        (tdata, tkeep, tlast, tvalid, tready)
   East   M4     354    North to south: presetn and ``apb_*``, then rst_emu_n, ``emu_rx_*``
                        and ``emu_tx_*``
   Total         2,005
   =====  =====  =====  ======================================================================

The pin counts are those of the route_12 abstract (Section 10.3). The DMA bus
passes straight through, so the chip's DMA source must lie north of the block
and its sink south of it, with bit i of both in the same column. The MAC
client must be placed next to the west edge, because its budget in Section 5
assumes an adjacent neighbour.

3 Clocks
========

3.1 Sources
-----------

The chip supplies five clocks. Table 3 gives each with its source and the
setup and hold uncertainty that the block was timed with.

.. table:: Table 3. Clocks supplied by the chip

   ========  =========  =============  ==============  ==============================================
   Port      Frequency  Source         Uncertainty ps  Registers
   ========  =========  =============  ==============  ==============================================
   clk_hi    1.0 GHz    port PLL A     30, 10          feedthrough in both functional modes, core in
                                                       FUNC_HI
   clk_lo    625 MHz    port PLL B     50, 10          core in FUNC_LO
   clk_emu   200 MHz    emulator link  150, 10         emulator side of the bridge
   pclk      100 MHz    APB            300, 10         APB register file
   scan_clk  100 MHz    test           300, 10         every scanned register in SHIFT
   ========  =========  =============  ==============  ==============================================

clk_hi and clk_lo come from different PLLs and are asynchronous to each other
and to clk_emu and pclk. The jitter of each source must lie within its setup
uncertainty. All four functional clocks must run whenever the block is in
use, and each must run when its reset is released. The feedthrough always
runs on clk_hi, so clk_hi must also run in FUNC_LO.

The plan leaves 50 ps of the 500 ps clk_hi half period for the duty-cycle
error of the source, which allows clk_hi phases of 450 ps. On route_12 the
routed clock path narrows a low pulse by up to 27.9 ps at the clk_core root
and 40.9 ps at mac_clk, the ideal 500 ps less the narrowest low pulse that the
timer gives in FUNC_HI at the slow corner (``make clock-switch-report``,
defined in tsa clock switch, Sections 2.2 and 4). The 450 ps pulse limit at
those points therefore holds only with a clk_hi low phase of at least 477.9 ps
at the root and 490.9 ps at mac_clk, and the chip should supply at least 490.9
ps until the block's clock path is improved (Section 11).

3.2 Insertion delay and skew
----------------------------

Table 4 gives the clock tree figures of route_12 at the slow and fast corners,
from the flow's final timing of each mode. The insertion delay counts from the
clock pin to the registers, muxes included, with the late derate, and is given
from the earliest to the latest register. The skew of a domain is the spread
between those two. The two sign-off rows come from signoff_8 on route_12.

.. table:: Table 4. Insertion delay and skew

   ===================================  =========  ========================================  ==============================
   Figure                               Limit ps   Value ps                                  Run
   ===================================  =========  ========================================  ==============================
   Insertion, core and feedthrough      350        278.4 to 314.9 slow, 179.3 to 210.4 fast  route_12, ``make timing-final``
   from clk_hi, FUNC_HI
   Insertion, core from clk_lo,         350        276.8 to 313.2 slow, 175.2 to 206.3 fast  route_12, ``make timing-final``
   FUNC_LO
   Insertion, feedthrough, FUNC_LO      350        281.4 to 306.0 slow, 180.2 to 202.2 fast  route_12, ``make timing-final``
   Insertion, clk_emu                   350        203.9 to 210.2 slow, 134.3 to 142.0 fast  route_12, ``make timing-final``
   Insertion, pclk                      350        115.9 to 120.1 slow, 74.8 to 78.7 fast    route_12, ``make timing-final``
   Insertion, SHIFT                                373.1 to 415.4 slow, 221.3 to 274.2 fast  route_12, ``make timing-final``
   Skew, core and feedthrough, FUNC_HI  80         36.4 slow, 31.1 fast                      route_12, ``make timing-final``
   Skew, core, FUNC_LO                  80         36.4 slow, 31.1 fast                      route_12, ``make timing-final``
   Skew, feedthrough, FUNC_LO           80         24.6 slow, 22.0 fast                      route_12, ``make timing-final``
   Skew, clk_emu                        80         6.3 slow, 7.7 fast                        route_12, ``make timing-final``
   Skew, pclk                           80         4.1 slow, 3.9 fast                        route_12, ``make timing-final``
   Skew, SHIFT                          80         42.3 slow, 52.9 fast                      route_12, ``make timing-final``
   Clock skew, sign-off                            51.5                                      signoff_8, clocks
   Port skew, sign-off                             13.3                                      signoff_8, clocks
   ===================================  =========  ========================================  ==============================

The hand-off timing views carry the insertion delay as the clock pins'
minimum and maximum clock tree paths (Section 10.2). Sign-off's port skew is
the largest distance of a port register's clock arrival from the mean
arrival that the budgets of Section 5 count from.

3.3 Forwarded MAC clock
-----------------------

The MAC client runs on mac_clk, which is clk_core forwarded by one buffer
beside the pin. The buffer is fed from the net of the core tree near the pin
that brings the pin's edge closest to the mean clock arrival at the block's
registers, so the edge at the mac_clk pin is the edge that the MAC budgets of
Section 5 count from. On route_15 the pin's edge comes 8.6 ps before that mean
at the slow corner and 3.7 ps before it at the fast corner.

mac_clk follows a clock switch. It stops for up to 12.8 ns and then runs at
the new period, so the MAC client must accept a stopped clock and a change of
period. At 200 Gbit/s a gap of 12.8 ns is 320 bytes, or 10 beats, which the
MAC client must hold on its line side. The MAC client must start frames on
mac_rx at least 3 core cycles apart, counted from first beat to first beat
(interface specification, Section 3.1), and it must keep that spacing while
it catches up after a switch.

3.4 Clock switch
----------------

The block selects clk_hi or clk_lo as its core clock, clk_core, with a
glitch-free mux. Each source clocks its own pair of enable flops on its
falling edge, and the two enables interlock, so the old clock stops low
before the new one starts. Both sources must therefore run throughout a
switch. During the switch clk_core and mac_clk have no edge, and no beat is
lost on the MAC interface. After presetn the mux is on clk_hi. clk_core and
mac_clk stop within two clk_lo cycles (3.2 ns) of presetn falling, after up
to two more pulses of full width, and stay stopped while presetn is low. The
mux enables start unknown at power-up, so in the same time after the clocks
start both sources can reach clk_core and mac_clk together, with low pulses
narrower than half a period. The MAC client must be held in reset until then.

Table 5 gives the register fields that a switch uses (interface specification,
Section 7).

.. table:: Table 5. Clock switch registers

   =======  =======  ====  ================  ==============================================
   Offset   Name     Bit   Field             Meaning
   =======  =======  ====  ================  ==============================================
   0x004    CONTROL  0     CLOCK_SELECT      0 selects clk_hi, 1 selects clk_lo
   0x008    STATUS   0     CLOCK_ACTIVE      0 while clk_hi drives clk_core, 1 for clk_lo
   0x008    STATUS   1     SWITCHING         1 from the select's change until CLOCK_ACTIVE
                                             follows
   =======  =======  ====  ================  ==============================================

Software switches the core clock in three steps:

1. Read STATUS and wait until SWITCHING is 0.
2. Write CONTROL with CLOCK_SELECT set to the new source.
3. Read STATUS until SWITCHING is 0 and CLOCK_ACTIVE equals the new select.

A switch ends within 8 clk_lo cycles (12.8 ns) of the select's change at the
mux, and CLOCK_ACTIVE follows within four pclk cycles after that. No other
register needs to be written. TIMEBASE holds one tick length for each source
(bits 15:0 on clk_hi, 31:16 on clk_lo), so deadlines keep their length
across a switch, and traffic may continue through it.

Table 6 gives the switch times. The zero-delay simulation was run on route_11
(tsa clock switch, Table 2) and the RTL is unchanged since. The routed column
is the timed simulation of route_12 with its routed delays (``make
clock-switch-report``).

.. table:: Table 6. Clock switch results

   ================  =============  ===================  =============  ===========
   Direction         Zero delay ns  Routed, mac_clk ns   clk_lo cycles  Limit
                     route_11       route_12
   ================  =============  ===================  =============  ===========
   clk_hi to clk_lo  4.874          4.884                3.05           8 cycles
   clk_lo to clk_hi  7.500          7.514                4.70           8 cycles
   ================  =============  ===================  =============  ===========

The routed column is the longer of the slow and fast corners' delays, and the
cycle count is that of the longer figure. The narrowest pulse with routed
delays on route_12 is 472.1 ps at the root (timer bound) and 459.1 ps at
mac_clk (timer pulse check), both the clk_hi low phase in FUNC_HI at the slow
corner, against a limit of 450 ps.

3.5 Scan
--------

Scan replaces all registers except the synchronizers and the clock mux. The
registers form 16 chains, from scan_in[i] to scan_out[i], of 1,589 registers
each (route_12, ``make check-final``). The chains are stitched by clock leaf
once the clock trees are built, and a lockup latch is placed where a chain
crosses from one clock tree to another, 92 in all on route_12. The order
depends on the clock trees, so the chain order must be taken from the netlist
of the hand-off.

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
scan_mode is static and has no timing. It must change only while scan_clk is
stopped and all four resets are low, because a change can give a short pulse
on the block's clocks and resets (plan, Section 13.1). Functional use after
test then starts with the power-up order of Section 4.2. Shift is timed at 100 MHz with the budgets of Section 5. Capture is
not a timed mode, and its clock must be no faster than the shift clock. In
functional use scan_out toggles with the last register of each chain and
must be ignored.

3.6 Clock relations
-------------------

Two clocks are synchronous when they come from one source. clk_core and
mac_clk come from clk_hi in FUNC_HI, from clk_lo in FUNC_LO and from scan_clk
in SHIFT, and every other pair of sources is asynchronous. Each asynchronous
pair that has paths is bounded in the SDC to one clk_hi period with
``set_max_delay -ignore_clock_latency`` and has no hold check. Table 8 gives
every launch and capture pair with paths on route_12, with the number of
setup endpoints, from ``make clock-pairs``, which reads the flow SDC and each
mode SDC in OpenSTA on the routed netlist. S marks a pair timed as
synchronous, A a bounded pair, 0 a pair without paths and a dash a clock that
the mode does not have.

.. table:: Table 8. Launch and capture clock pairs, route_12

   ========  ========  ========  ========  ========  ============================================
   Launch    Capture   FUNC_HI   FUNC_LO   SHIFT     Stated by
   ========  ========  ========  ========  ========  ============================================
   clk_core  clk_core  S 52,357  S 52,357  S 52,356  common source
   clk_core  clk_emu   A 20      A 20      0         crossing list
   clk_core  clk_hi    S 1       A 1       0         common source in FUNC_HI, scan link list in
                                                     FUNC_LO
   clk_core  clk_lo    0         0         0
   clk_core  pclk      A 164     A 164     0         crossing list
   clk_core  scan_clk  A 15      A 15      S 198     scan_out bound, common source in SHIFT
   clk_emu   clk_core  A 69      A 69      0         crossing list
   clk_emu   clk_emu   S 1,098   S 1,098   \-        common source
   clk_emu   pclk      A 1       A 1       \-        scan link list
   clk_emu   scan_clk  A 1       A 1       \-        scan_out bound
   clk_hi    clk_core  0         0         0
   clk_hi    clk_emu   A 1       A 1       \-        scan link list
   clk_hi    clk_hi    S 2,572   S 2,572   S 6       common source
   clk_hi    clk_lo    A 1       A 1       A 1       crossing list
   clk_hi    pclk      A 1       A 1       \-        crossing list
   clk_hi    scan_clk  0         0         A 1       crossing list
   clk_lo    clk_core  A 1       S 1       A 1       crossing list, common source in FUNC_LO
   clk_lo    clk_hi    A 1       A 1       A 1       crossing list
   clk_lo    clk_lo    S 3       S 3       S 2       common source
   pclk      clk_core  A 603     A 603     0         crossing list
   pclk      clk_hi    A 1       A 1       \-        crossing list
   pclk      pclk      S 474     S 474     \-        common source
   scan_clk  clk_core  A 15      A 15      S 3,702   scan_in bound, common source in SHIFT
   scan_clk  clk_hi    0         0         A 1       crossing list
   scan_clk  pclk      A 1       A 1       \-        scan_in bound
   scan_clk  scan_clk  0         0         S 4,164   common source
   ========  ========  ========  ========  ========  ============================================

The crossing list holds the pairs that pass a synchronizer, a Gray pointer
or a handshake. The scan link list holds the pairs that only a scan chain
joins, where a chain passes from one clock tree to another through a lockup
latch. The kit's scan flops keep an SI check with SE at 0, and no register
takes its SI input in functional use, so those links are bounded like a
crossing. Up to route_11 the mode SDCs left the scan links unbounded, and
FUNC_LO timed the link from the lockup latch scan_lockup_15_99 to a
feedthrough register's SI on the nearest edges of clk_lo and clk_hi, which
gave the block's worst setup slack, 6.9 ps in signoff_7.

The flow SDC gives each pair the same relation through its copies
clk_core_hi, clk_core_lo and clk_core_scan of the core clock. Its logically
exclusive groups of shift and functional clocks cut 11 pairs that the modes
bound: the scan port bounds in FUNC_HI and FUNC_LO, and in SHIFT the pairs of
the glitch-free mux's enable flops, which keep their functional clocks. The
check fails on an asynchronous pair timed as synchronous, on a bound inside
one source, and on a pair that a mode and the flow treat in other ways. It was
seen to fail on the FUNC_LO SDC without its clk_core to clk_hi bound
(``make clock-pairs-case``).

With the scan links bounded, FUNC_LO's worst setup path at SS on route_12 is
the DMA input budget into the feedthrough, with 108.9 ps of slack in
signoff_8:

.. code-block:: text

   Startpoint: dma_in_data[200] (input port clocked by clk_hi)
   Endpoint: u_feedthrough.first_data[200]$_DFF_P_
   ...
                                 0.5500    0.8429 ^ input external delay
        1    0.7279    0.0081    0.0153    0.8597 ^ input12865/Y (BUFx3_ASAP7_75t_SL)
        1   11.6272    0.2210    0.1167    0.9764 ^ hold32243/Y (HB2xp67_ASAP7_75t_L)
   ...
                                           1.1030   data arrival time
                                 1.0000    1.0000   clock clk_hi (rise edge)
   ...
                                -0.0300    1.2353   clock uncertainty
                                -0.0234    1.2119   library setup time
                                           0.1089   slack (MET)

4 Resets
========

4.1 Reset ports
---------------

The block has four active-low resets, one for each clock domain. Each is
asserted asynchronously, without regard to its clock, and released through a
two-stage synchronizer of its own clock. Table 9 gives what each reaches, how
long it must stay low and the first transfer that its port accepts after the
release, counted in its clock from edge 0, the first rising edge at which the
synchronizer samples the reset high (interface specification, Table 8).

.. table:: Table 9. Resets

   ==========  ========  ==============================  ====================  ==================================
   Reset       Clock     Reaches                         Low for at least      First transfer after release
   ==========  ========  ==============================  ====================  ==================================
   rst_core_n  clk_core  all core units and the core     two rising edges of   mac_rx_tready high at edge 260,
                         side of the bridge, not its     clk_core              after the 256-cycle QP table
                         pointers                                              clear, core registers on the APB
                                                                               from edge 3
   rst_emu_n   clk_emu   emulator side, both bridge      two rising edges of   first credit on emu_rx_credit at
                         FIFOs, the credits, not the     clk_emu               edge 3, emu_tx_credit counted from
                         sent END count                                        edge 2
   rst_ft_n    clk_hi    the two feedthrough valid       two rising edges of   dma_in_valid passed on from
                         stages                          clk_hi                edge 2
   presetn     pclk      APB register file and the       20 ns and two rising  APB transfer with its setup phase
                         clock select                    edges of pclk         at edge 2 or later
   ==========  ========  ==============================  ====================  ==================================

A reset must stay low over two rising edges of its own running clock,
because the datapath registers reset synchronously. For rst_core_n that clock
is clk_core, which has no edge during a clock switch, nor while presetn is low
once the two clk_lo cycles after its fall have passed (Section 3.4).

4.2 Power-up order
------------------

rst_core_n and rst_emu_n asserted together empty both bridge FIFOs and clear
the count of sent END flits, so both must be asserted together at power-up
while the clocks run. The resets are then released in this order:

1. All four resets are low and all four functional clocks are running and
   stable.
2. presetn is released. The clock mux was set to clk_hi while presetn was
   low, so clk_core now runs.
3. rst_ft_n is released.
4. rst_core_n and rst_emu_n are released, in either order. The core clears
   its QP table before mac_rx_tready rises, and the link returns its credits,
   at the edges of Table 9.
5. The block sends the ERROR flit of code 3 that follows every core reset.
   The emulator answers it with a RESUME flit (Section 7.2), and the QPs are
   set up through QP_COMMAND or QP_SETUP flits. Software writes TIMEBASE and
   TIMEOUT first if the reset values do not suit.

Only step 2 must come before step 4, because rst_core_n acts only while
clk_core runs. mac_rx_tready and mac_tx_tvalid are held low by the asserted
rst_core_n itself, so the MAC sees neither of them high during power-up,
whatever the registers' first values.

4.3 Each reset alone
--------------------

After power-up each reset may be used alone in mid-traffic. Table 10 gives
what each does alone and what the other side must then do. The full effect
is given in the interface specification, Table 9.

.. table:: Table 10. Effect of each reset alone

   ==========  ==========================================================  ==========================================
   Reset       Effect                                                      The other side must
   ==========  ==========================================================  ==========================================
   rst_core_n  Every QP returns to FREE and both staging halves are        set every QP up again after the ERROR
               emptied. The link keeps running. A delivery cut short       flit of code 3, answer that flit with a
               ends with an aborted END flit, then an ERROR flit of code   RESUME, discard the aborted packet, and
               3 is sent before any other flit. The page counts are        treat as unknown the QPs of deliveries
               cleared and no GRANT is sent until a RESUME. TIMEBASE,      that were whole in the FIFO, and write
               TIMEOUT and the counters return to their reset values.      TIMEBASE and TIMEOUT again if the reset
               STATUS.CORE_RESET shows the reset on the APB.               values do not suit
   rst_emu_n   The credits restart and the FIFO toward the emulator is     apply the same reset to the emulator's own
               emptied. Deliveries whose END flit was not sent are sent    link logic as Section 4.4 says, hand again
               again whole. ACKED, ERROR of codes 1 and 2, CNP_RECEIVED    every packet whose END flit it had not
               and GRANT flits in the FIFO are lost. The page counts are   sent, recover QP state as Section 7.3
               kept and no GRANT is sent until a RESUME.                   says, and send a RESUME
   rst_ft_n    Both valid stages clear and dma_out_valid is low. The       nothing
               data registers have no reset.
   presetn     pclk registers return to their reset values and the clock   write CONTROL again if clk_lo is wanted
               mux returns to clk_hi. clk_core and mac_clk stop within
               two clk_lo cycles of presetn falling, and core state is
               kept.
   ==========  ==========================================================  ==========================================

4.4 Link reset at both ends
---------------------------

Both ends of the link reset together on rst_emu_n, which the emulator must
apply to its own link logic. Both ends must decide by the same rule which
flits were sent. A flit counts as sent when a rising edge of clk_emu takes it
with valid high while rst_emu_n is high. The two ends agree only when
rst_emu_n falls at both between the same two rising edges of clk_emu, far
enough from both that each end applies the reset to its link registers before
the next edge.

The chip must therefore drive rst_emu_n from a register on the falling edge
of clk_emu, and keep the skew of rst_emu_n and clk_emu between the two ends
small against half a period (2.5 ns). If rst_emu_n falls at a rising edge, the
two ends can disagree about the flit at that edge. A delivery can then reach
the emulator twice, and a packet, COMPLETION or QP_SETUP from the emulator can
be lost or taken twice. A lost COMPLETION leaves PEND too high until the QP is
set up again. The link carries no sequence numbers, so neither end can detect
this (Section 11, LR-11).

5 Port budgets
==============

The block was closed to the port budgets of Table 11. A budget is the share
of the period that lies outside the block. Budgets are maxima and count from
the mean clock arrival at the block's registers. For the MAC interface the
reference is the edge at the mac_clk pin, which lies within 9 ps of that mean
(Section 3.3). The routed block is therefore also timed with the MAC budgets
counted from the pin's own edge and a client hold time of 0 (Table 11a). An
input must be stable at its pin no later
than its budget after that edge, and an output leaves its budget before the
next edge for the neighbour's wire and setup. The MAC budgets are 40% of the
mode's period. The time left inside is the period less the budget and the
setup uncertainty (for example 1.000 - 0.400 - 0.030 = 0.570 ns for the MAC
inputs in FUNC_HI).

All minimum delays are 0. An input may therefore change at the reference
edge, and a neighbour that captures an output must need no hold time after
that edge. In signoff_8 the clock arrival of every port register lies within
13.3 ps of the mean arrival.

The block meets its timing only with the driving cells and loads of Table 11
at its ports. The chip must drive each input with a cell no weaker than the
one named and load each output with no more than the load given.

Table 11a gives the worst MAC slacks of route_15 counted from the mac_clk pin,
in ps, from ``make timing-final``.

.. table:: Table 11a. MAC port slack from the mac_clk pin, route_15

   ===============  =========  =========  =========  =========
   Check            FUNC_HI    FUNC_HI    FUNC_LO    FUNC_LO
                    slow       fast       slow       fast
   ===============  =========  =========  =========  =========
   Input setup      103.6      300.6      442.8      639.7
   Input hold       41.6       12.4       40.8       11.4
   Output setup     303.7      438.8      648.9      778.8
   Output hold      56.9       27.1       69.8       27.1
   ===============  =========  =========  =========  =========

.. table:: Table 11. Port budgets, drivers and loads

   ============================  ========  =========  ============  ===========  =================  =======
   Ports                         Clock     Period ns  Budget in,    Left inside  Driver             Load fF
                                                      out ns        ns
   ============================  ========  =========  ============  ===========  =================  =======
   ``mac_rx_*``, ``mac_tx_*``,   clk_core  1.0        0.40, 0.40    0.57         BUFx2_ASAP7_75t_L  4
   FUNC_HI
   ``mac_rx_*``, ``mac_tx_*``,   clk_core  1.6        0.64, 0.64    0.91         BUFx2_ASAP7_75t_L  4
   FUNC_LO
   mac_clk                       clk_core             forwarded                                     4
                                                      clock
   dma_in_data, dma_in_valid     clk_hi    1.0        0.55 in       0.42         BUFx4_ASAP7_75t_L
   dma_out_data, dma_out_valid   clk_hi    1.0        0.50 out      0.47                            8
   ``emu_rx_*``, ``emu_tx_*``    clk_emu   5.0        2.25, 2.25    2.60         BUFx2_ASAP7_75t_L  4
   ``apb_*``                     pclk      10.0       5.0, 5.0      4.70         BUFx2_ASAP7_75t_L  4
   scan_in, scan_en, scan_out,   scan_clk  10.0       4.0, 4.0      5.70         BUFx2_ASAP7_75t_L  4
   every other port in SHIFT
   clk_hi, clk_lo, clk_emu,                                                      BUFx4_ASAP7_75t_L
   pclk, scan_clk
   rst_core_n, rst_ft_n,         none                                            BUFx2_ASAP7_75t_L
   rst_emu_n, presetn,
   scan_mode
   ============================  ========  =========  ============  ===========  =================  =======

The chip's timing of these interfaces should use the hand-off views of
Section 10, which resolve the budgets to clock pins of the netlist and carry
the block's own port timing of route_12.

6 DMA feedthrough
=================

dma_out_data and dma_out_valid equal dma_in_data and dma_in_valid of two clk_hi
cycles earlier, in both functional modes and whatever the core clock. The
feedthrough has no path to the core and no clock-domain crossing. Table 12
gives its two register stages.

.. table:: Table 12. Feedthrough stages

   ======  =========  ==========================  ======  ==========================
   Stage   Registers  Placement                   Clock   Reset
   ======  =========  ==========================  ======  ==========================
   First   513        band under the north pins   clk_hi  rst_ft_n on the valid only
   Second  513        band above the south pins   clk_hi  rst_ft_n on the valid only
   ======  =========  ==========================  ======  ==========================

Each stage holds the 512 data bits and the valid. Bit i of dma_out lies under
bit i of dma_in, so each bit runs straight down the core on M7 and M5, about
178 um, in one clk_hi cycle. The feedthrough branch of the clk_hi tree is
padded to the core's arrival, so the 80 ps skew limit of clk_hi covers the
feedthrough and the core together (36.4 ps at the slow corner on route_12,
Table 4). In SHIFT the
feedthrough registers take scan_clk through a scan mux of their own and shift
in the chains.

On route_11, 417 of the 513 first-stage registers (u_feedthrough.first_data
and first_valid) lie in the north half of the block, and 339 of the 513
second-stage registers (u_feedthrough.out_data and out_valid) lie in the south
half. The other 174 second-stage registers lie in the north half, away from
the south pins that they drive. Table 13 gives the routed timing of route_12
at bit 0 in FUNC_HI, counted from the clock edge at the block's clk_hi pin
(Section 10.2 defines the figures). A negative setup figure means that the
data may arrive after that edge.

.. table:: Table 13. Feedthrough timing at the pins, route_12, ps

   ====================================  ==========  ==========
   Figure                                Slow        Fast
   ====================================  ==========  ==========
   Setup at dma_in_data[0]               -90.1       -85.6
   Hold at dma_in_data[0]                138.0       110.1
   Latest output at dma_out_data[0]      485.1       294.0
   Earliest output at dma_out_data[0]    460.8       281.7
   ====================================  ==========  ==========

The feedthrough's own hold paths are not the worst of the block in
signoff_8: the worst hold path of FUNC_HI at the slow corner is the second
stage of a synchronizer in u_clocks, at +23.6 ps (route_6 and signoff_6 had a
feedthrough input there, at +19.1 ps). The DMA input budget does give
FUNC_LO's worst setup path, at +108.9 ps (Section 3.6).

7 Emulator link
===============

7.1 Flits and flit credits
--------------------------

Both directions of the link carry 128-bit flits, one a clk_emu cycle while the
sender holds a credit, and each direction has a receiving FIFO of 64 flits.
The emulator's receiving FIFO must also hold 64 flits. Transfers are governed
by the credit classes of Table 14.

.. table:: Table 14. Credit classes

   =========================  ======  ====================================  ===================
   Class                      Pool    Returned or granted by                Restarted by
   =========================  ======  ====================================  ===================
   Flits, emulator to block   64      emu_rx_credit, one a cycle            rst_emu_n
   Flits, block to emulator   64      emu_tx_credit, one a cycle            rst_emu_n
   Request pages              54      GRANT flit, bits 6:0                  RESUME flit
   Response pages             10      GRANT flit, bits 14:8                 RESUME flit
   =========================  ======  ====================================  ===================

After the release of rst_emu_n:

1. Each sender starts with no credits.
2. Each receiver returns its 64 credits one a cycle. The block returns its
   first credit at its own edge 3 and counts credits from its own edge 2
   (Table 9).
3. A sender may send a flit in the cycle after it receives a credit, and only
   while it holds one.
4. A packet that was partly sent in either direction when the reset came is
   dropped.

The emulator must return no credit that reaches the block before the block's
edge 2, and it must count the block's credits from the block's edge 3 at the
latest. A credit that either end misses is lost to its sender until the next
link reset. When the release reaches both ends within one clk_emu period, an
emulator that returns its first credit at its own edge 4 after the release,
and counts credits from its own edge 2, meets both rules. The emulator must
return credits on emu_tx_credit without waiting for its own flits to be sent,
because a GRANT flit can stand behind deliveries.

The link keeps its full rate while a credit takes at most 64 clk_emu cycles
(320 ns) to return. The block's share of that round trip is 6 cycles, so the
emulator's wires and logic may take up to 58 cycles (290 ns) (plan,
Section 10.3).

7.2 Transmit page grants
------------------------

A packet from the emulator also needs transmit pages, which the block grants
in two classes. A packet is of the response class when the opcode of its
PACKET flit is a READ response opcode (0x0D to 0x10), and of the request class
otherwise. A packet of LENGTH L counts ``min(5, max(1, ceil(L / 256)))``
pages. The request class has a pool of 54 pages and the response class a pool
of 10, which is two of the longest READ responses, so requests can never take
the pages that a READ response needs. COMPLETION and QP_SETUP flits need no
pages.

The RESUME and GRANT flits carry a numbered epoch, and Table 15 gives their
fields. This rule replaces the count of owed RESUME flits that the interface
specification, Section 5.1, states.

.. table:: Table 15. Grant flits

   ======  ======  ===========  =====================================================
   Type    Name    Direction    Fields
   ======  ======  ===========  =====================================================
   0x8     GRANT   to emulator  6:0 request pages granted, 14:8 response pages
                                granted, 23:16 epoch of the RESUME that started the
                                grants
   0x9     RESUME  to block     7:0 epoch
   ======  ======  ===========  =====================================================

The block is either running or waiting, and it waits after rst_core_n and
after rst_emu_n. Each RESUME flit that it reads clears both granted counts,
starts it running and sets the epoch that it copies into every GRANT until
the next RESUME. While running, it sends a GRANT flit whenever either class
has pages that are neither held nor granted, carrying every page that has
become grantable since the last GRANT.

The emulator keeps an 8-bit epoch and a page credit count for each class,
both counts zero after its link reset. After each link reset and after each
ERROR flit of code 3 that it receives, it sets both counts to zero, takes a
new epoch and sends a RESUME flit that carries it, before any further PACKET
flit. The new epoch must differ from that of every RESUME that may still wait
in the block's FIFO, which numbering the epochs in turn modulo 256 meets. The
emulator adds a GRANT flit to its counts only when the GRANT's epoch equals
its present epoch, and it discards every other GRANT. It may send the PACKET
flit of a packet of p pages only when the count of the packet's class is at
least p, and it subtracts p then. A granted packet therefore finds its pages
free when it reaches the head of the FIFO. With nothing held and nothing in
flight the emulator's counts are exactly 54 and 10, and after power-up the
first GRANT of the new epoch grants 54 and 10.

A PACKET flit sent without a grant is still taken once the free list holds its
pages. It then holds pages beyond what was granted and lowers later grants.
Packets handed before the emulator learned of a core reset are taken in this
way and then discarded, because every QP is FREE.

7.3 Resets on the link
----------------------

Only rst_emu_n restarts the flit credits. rst_core_n leaves the link running.
The block discards the emulator's flits while rst_core_n is asserted, and
then up to the end of the message that the reset cut, and their credits
return as usual. A delivery that rst_core_n cuts short ends with an END flit
whose abort bit is set, and the emulator must discard that packet.

Deliveries that were whole in the block's transmit FIFO when rst_core_n was
asserted are still sent, but a link reset before they leave loses them,
because the core reset emptied the receive half. They had been acknowledged
to the fabric, so the emulator must treat the state of those QPs as unknown
and set them up again, as it does after the ERROR flit of code 3.

At a link reset the emulator must hand over again each packet whose END flit
it had not sent, and the block sends again from its receive half each
delivery that it had not sent whole. The notices in the block's transmit FIFO
(ACKED, ERROR of codes 1 and 2, and CNP_RECEIVED) are lost and are not sent
again. A later ACKED of the same QP covers a lost one, but a QP with nothing
more outstanding gets none. After each link reset the emulator must therefore
take the state of every QP with requests outstanding from its QP record,
which software reads back with QP command 2. A PSN behind UPSN has been
acknowledged, and STATE ERROR means that the chain was freed at retry
exhaustion. An ERROR flit of code 3 that a link reset removed is sent again
by the block.

7.4 What the emulator must do
-----------------------------

The emulator must:

* apply rst_emu_n to its own link logic together with the block, as Section
  4.4 says, and keep the credit timing of Section 7.1,
* keep a receiving FIFO of 64 flits and return credits without waiting for
  its own flits to be sent,
* send a RESUME of a new epoch after each link reset and each ERROR flit of
  code 3, count only GRANTs of its present epoch, and send no packet beyond
  its page credits (Section 7.2),
* set every QP up again after the ERROR flit of code 3, discard packets that
  end with an aborted END flit, and recover QP state after a link reset as
  Section 7.3 says,
* hand requests on one QP in PSN order, and READ responses in the order in
  which their READs were delivered, over all QPs,
* hand over READ responses well within the requesters' retry time (retry
  timeout times retry count), and ahead of its own new requests.

The last rule comes from the block's shared response queue. While a QP has an
RDMA READ outstanding, the block holds that QP's ACK, NAK and RNR NAK until
the READ's last response has been sent, and with held responses on seven QPs
it drops every request that it receives (interface specification,
Section 4.2). Where the rule cannot be met, fewer than seven QPs may have
READs outstanding at once (Section 11, LR-05).

7.5 Open review findings on the grants
--------------------------------------

The review of the transmit page grants left two findings open that change
the link's throughput but not its correctness. Both rest on probe runs of the
testbench on the RTL with the grants, against the same programs on the RTL of
commit 548cbab before the grants (tsa design review, Section 5).

GR-03. A GRANT flit waits in the block's transmit FIFO behind up to 64 flits
(320 ns) and behind the rest of the delivery in progress (up to 365 ns) before
the emulator sees it, while the response pool of 10 pages covers about 730 ns
of link time. READ responses are therefore slowed while the block delivers
requests. Table 16 gives the time of sixteen 1,024-byte READ responses, from
their hand-over to the emulator until the last has left on the MAC.

.. table:: Table 16. Sixteen 1,024-byte READ responses, ns

   ===========================  ==============  ==============  ===============
   Deliveries to the emulator   Before grants   GRANT used at   GRANT used
                                                once            after 290 ns
   ===========================  ==============  ==============  ===============
   None                         5,657           5,657           5,867
   60 WRITEs of 256 bytes       5,657           6,497           8,057
   60 WRITEs of 1,024 bytes     5,657           7,997           8,282
   ===========================  ==============  ==============  ===============

With 1,024-byte WRITEs delivered, the READ responses take 41% longer, and 46%
longer when the emulator uses a GRANT 290 ns after it arrives, which the
credit round trip of Section 7.1 allows.

GR-04. The block sends one GRANT flit for each page freed on its own. While
the emulator hands 120 one-page SENDs that are acknowledged one at a time, 94
GRANT flits of one request page each take turns with 120 deliveries of
16-byte SENDs, and the deliveries take 5,179 ns against 4,659 ns before the
grants. Both take 4,236 ns when no packets are handed.

8 Power
=======

The block has one supply, VDD and VSS, with no power domains or switches. It
assumes bumps on a 40 um array for each rail over the whole block, and it is
fed at points on its M9 straps under each bump's pad. The chip's bump map
must therefore line up with the block's M9 straps, whose positions the LEF
abstract gives as the VDD and VSS pins (13 strap shapes on route_12).

Table 17 gives the power and static drop figures of signoff_8. All of them
rest on the SRAMs' typical-only views and on the stated macro power, so they
are estimates.

.. table:: Table 17. Power and static drop

   ============================  ====================================  ===================  =================
   Figure                        Value                                 Limit or share       Run
   ============================  ====================================  ===================  =================
   Power on the workload         96.6 mW, estimate                                          signoff_8, power
   Macro power within it         38 mW at 1.0 GHz, stated              6 mW a 256x256       stated in the
                                                                       macro, 2 mW each     limits
                                                                       other
   Static drop, VDD              1.76% (12.3 mV)                       2.0% (14 mV)         signoff_8, ir
   Static drop, VSS              1.77% (12.4 mV)                       2.0% (14 mV)         signoff_8, ir
   Drop above the pad            set by the chip                       1.0% (7 mV)          chip
   ============================  ====================================  ===================  =================

The power figure is sign-off's power check on the final netlist of route_12,
with the activity of the testbench run +test=workload over its whole length,
the constraints' loads and drivers and the extracted parasitics. That run
carries sustained MAC traffic in FUNC_HI, switches to FUNC_LO through
CONTROL and carries the same traffic again, with directed traffic from the
emulator and register reads in between. The figure is therefore an average
over both modes. The power under sustained line-rate traffic in FUNC_HI alone was not
measured, and it depends on the share of the run spent at full traffic.
Each macro carries the stated power less the 0.129 mW of leakage that the
kit's views already charge. Four instances draw 4 x 96.6 = 386.4 mW on this
workload.

The static drop limit is 3% of the 0.70 V supply on each rail (21 mV),
counted from the bump to the cell rail. The block's grid takes 2.0% of it
(14 mV) from the feed points down, and used 1.77% (12.4 mV) on the worse rail
in signoff_8. The bump, package and chip supply above the pad must stay
within the other 1.0% (7 mV). The 0.23% that the block left unused rests on
the estimated power and should not be counted on by the chip. Only the static
drop was analysed.

9 Macros
========

The block holds 11 SRAM macros of the kit, which Table 18 lists with their
instances and clocks.

.. table:: Table 18. Macros

   ==================  =====  ============  ========================================  ===========================  ================================
   Kit macro           Count  Size um       Instances                                 Clock pins                   Contents
   ==================  =====  ============  ========================================  ===========================  ================================
   fakeram7_256x256    4      33.25 x 84.0  u_engine.u_staging.u_bank0.u_macro to     clk on clk_core              staging, banks 0 and 1 receive,
                                            u_bank3.u_macro                                                        banks 2 and 3 transmit
   fakeram_256x64      2      16.72 x 42.0  u_engine.u_qp_unit.u_record_low.u_macro   clk on clk_core              QP records, word 0 and word 1
                                            and u_record_high.u_macro
   fakeram7_128x64     1      16.72 x 21.6  u_engine.u_reissue.u_reads.u_macro        clk on clk_core              outstanding reads in request
                                                                                                                   order
   fakeregfile_64x64   4      8.36 x 28.0   u_emu_bridge.u_rx_low.u_macro,            wclk on clk_emu and rclk on  bridge FIFOs, two a direction
                                            u_rx_high, u_tx_low and u_tx_high         clk_core for rx, the
                                                                                      reverse for tx
   ==================  =====  ============  ========================================  ===========================  ================================

The kit gives these macros typical timing only. They carry a 10% timing derate,
and every figure through them (timing, power and drop) is an
estimate. Their clock-to-output is about 220 ps before derate, so their
outputs are registered before any logic. In signoff_6 on route_6 the worst
setup path of FUNC_HI at the slow corner (+16.4 ps) ended at a data input of
u_engine.u_staging.u_bank0.u_macro. In signoff_8 it runs inside the QP unit
(select_lead_pick_q to walk_limit, +45.7 ps),
but paths into the macros stay estimates. The kit has no layout for any of the four kinds, and the block's
GDS holds empty cells in their place (Section 10).

The 15 macro clock pins are taken off the tree that the tree builder gives the
macros and joined two levels above the register leaves of their own clock
tree, or at the root net where a tree has no such level, so that they are
clocked ahead of the registers. This absorbs most of the macros' 50 ps hold
time at the cost of setup on paths into them, and the plan sets the lead at
about 50 ps. In route_6 each pin was joined to the branch net itself. In
route_11 each pin (25 fF) hangs on a tap buffer of its own beside the branch
net's driver, because three pins joined to one emulator branch slowed that
branch's leaves. The lead of the macro clock pins was recorded neither for
route_6 nor in the route_11 figures of these notes. It depends on the branch
chosen and on the tap buffer's delay.

10 Hand-off views
=================

``make handoff`` builds the views of Table 19 into build/flow/handoff/ from the
routed database, after the flow has run, and then reads the abstract, the
constraints and the timing models back as Sections 10.1 to 10.3 describe. Each
read-back check fails the target. ``make signoff`` runs it too. None of these
files is committed, and each is rebuilt from a clean checkout.

.. table:: Table 19. Hand-off views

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
figures in Tables 20 to 22 and those of the two failing constraint cases come
from ``make handoff`` and its read-back checks on route_12. Those of the views
written with the derates on, of the copies made in the router's session, of
the slow copy read at the fast corner and of the other failing cases come from
single runs of the same scripts on the earlier database route_6.

The kit's macros are stand-ins without layout. A chip that uses real memories
must replace the four kinds of macro in the GDS and check the block again.

10.1 Constraints
----------------

The mode SDCs in constraints/ compute their port budgets while they are read,
from the mean clock arrival at the block's registers, with a procedure that
the sign-off command supplies. The hand-off copies hold the result instead.
Each budget counts from the clock pin of one register of tsa.v, the one that
the procedure picks in an OpenSTA session on tsa.v and tsa.spef at the copy's
corner, and the clocks are set propagated without condition. The procedure
picks another register at each corner, so each mode has one copy for each
corner. On route_6, with the slow corner's copy read at the fast corner, the
worst hold slack of SHIFT moved by 3.0 ps. The copies source no file and hold no path of
this machine. Each names its origin in its header.

Each copy is read in a fresh OpenSTA session with tsa.v, the kit's Liberty of
its corner and tsa.spef, and the mode's own SDC in a second session of the
same set-up. The check fails when reading the copy gives a warning or an
error, when the worst setup or hold slack of the copy differs from that of the
mode SDC by more than 1 ps, or when either SDC leaves an endpoint
unconstrained, in any mode and at either corner. Two endpoints are passed
over: the mac_clk port, which carries the forwarded clock and is the source of
a clock, and the apb_pprot inputs, which nothing reads. In SHIFT the check
also counts the SI pins and the lockup latches' D pins that are timed, and it
fails unless they match the scan flops and the lockup latches of the netlist.
Table 20 gives the results at both corners.

.. table:: Table 20. Worst slack and unconstrained endpoints, mode SDC against hand-off copy, route_12

   =======  ======  =============  =============  ============  ============  =========  =========
   Mode     Corner  Setup mode ps  Setup copy ps  Hold mode ps  Hold copy ps  Open mode  Open copy
   =======  ======  =============  =============  ============  ============  =========  =========
   FUNC_HI  slow    45.722         45.722         23.649        23.649        0          0
   FUNC_HI  fast    257.839        257.839        8.424         8.424         0          0
   FUNC_LO  slow    108.920        108.920        23.649        23.649        0          0
   FUNC_LO  fast    257.839        257.839        8.424         8.424         0          0
   SHIFT    slow    701.118        701.118        23.649        23.649        0          0
   SHIFT    fast    823.756        823.756        8.425         8.425         0          0
   =======  ======  =============  =============  ============  ============  =========  =========

On route_12 the only unconstrained endpoint in any mode and corner is mac_clk,
with either SDC. In SHIFT both SDCs time the SI pins of all 25,424 scan flops
and the D pins of all 92 lockup latches at both corners. The specification's
rule of no unconstrained endpoint is therefore met in all three modes in
OpenSTA.

Up to route_11 SHIFT held scan_en at 1 on the port. On route_11 OpenSTA then
left 18,496 endpoints unconstrained under the mode SDC itself (15,183 SI pins,
3,174 D pins and 139 ports) at both corners, and the check only listed them.
The kit's clock gate (ICGx*) has a CLK to GCLK rising arc with no condition,
and OpenSTA turns that arc off when the gate's SE pin is a constant 1. Every
register behind a clock gate therefore had no clock in SHIFT. The mode now
puts the case value on the SE pins of the scan flops and times scan_en into
the clock gates like scan_in.

The budget procedure leaves the SRAM macros out of the mean in the router's
session, but cannot tell them from registers in OpenSTA, so the two pick
different reference registers. On route_6, in SHIFT, the router's pick for
clk_core was a register that OpenSTA does not reach with clk_core. A copy made
from the router's picks left the 291 MAC input registers unconstrained in
SHIFT and moved the worst hold slack by up to 1.09 ps, so the copies are made
in OpenSTA. In FUNC_HI at the slow corner the two picks differed in worst hold
slack by 0.45 ps.

The check was seen to fail on two bad inputs on route_12 (tests/cases). The
slow corner's copy of FUNC_HI without the two output delays of the DMA outputs
(``make handoff-sdc-case``) failed with 513 unconstrained endpoints, starting
with ``dma_out_data[0]``. A SHIFT copy of the slow corner that holds scan_en
at 1 on the port, as the mode did before (``make handoff-shift-case``), failed
with 18,787 unconstrained endpoints, with the SI pins of only 10,234 of the
25,424 scan flops and the D pins of 7 of the 92 lockup latches timed.

10.2 Timing models
------------------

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

The SHIFT views state the case value on the SE pins of the 25,424 scan flops
as one line of the header. Inputs held by case analysis and apb_pprot, which
drives nothing, have no arc and are passed over.

Each view is then read into a fresh OpenSTA session with a wrapper netlist that
instantiates tsa as one cell, with the mode's port clocks, drivers and loads,
clocks propagated and a zero port delay on each probed port. Its figures are
compared with those of the routed block in a session with tsa.v, tsa.spef and
the hand-off SDC, without derates. The setup figure is the time by which data
must reach the pin before the clock edge at the block's clock pin, negative
where it may come later. The hold figure is the time for which it must stay
after that edge, and the output figures are the latest and earliest arrival
at the pin after the edge. The routed probe times each input from the clock at
the block's pin, as the model's arcs are. A figure more than 5 ps from the
routed one fails. Table 21 gives the results on route_12, with each
difference taken before rounding. Every figure is within 4.7 ps of the routed
one, and the check passes. The setup figures at dma_in_data[0] and
mac_rx_tdata[0] and the earliest outputs are up to 4.7 ps in the views'
favour, and the chip's margins must cover that.

On route_11 the SHIFT slow view's setup figure at mac_rx_tdata[0] was
-157.2 ps against -163.3 ps routed, 6.2 ps off, and the check failed on it.
The error lay in the routed probe, not in the model. The probe then timed the
input with the mode's budget, which counts from the clock pin of a reference
register. That launch path shares the core tree with the capture register, so
OpenSTA took clock reconvergence pessimism off it (6.6 ps on route_11), which
no arc of a model can carry. On route_12 the same routed path timed from
clk_core at the reference register read -151.3 ps, and timed from the clock at
the pin it reads -143.5 ps against -143.9 ps in the model. On route_6 the
check was seen to fail on a FUNC_HI slow view written with the derates on and
without the header note, on its setup and hold figures and on each missing
case value.

.. table:: Table 21. Timing models against the routed block, route_12, ps

   ============  ===============================  ======  ======  ==========
   Model         Figure                           Model   Routed  Difference
   ============  ===============================  ======  ======  ==========
   FUNC_HI slow  setup at dma_in_data[0]          -94.6   -90.1   -4.5
   FUNC_HI slow  hold at dma_in_data[0]           142.3   138.0   4.3
   FUNC_HI slow  latest output dma_out_data[0]    489.5   485.1   4.4
   FUNC_HI slow  earliest output dma_out_data[0]  465.3   460.8   4.5
   FUNC_HI slow  setup at mac_rx_tdata[0]         -56.2   -51.4   -4.7
   FUNC_HI slow  latest output mac_tx_tdata[0]    406.2   401.6   4.6
   FUNC_HI fast  setup at dma_in_data[0]          -88.8   -85.6   -3.2
   FUNC_HI fast  hold at dma_in_data[0]           113.3   110.1   3.2
   FUNC_HI fast  latest output dma_out_data[0]    297.5   294.0   3.4
   FUNC_HI fast  earliest output dma_out_data[0]  285.0   281.7   3.2
   FUNC_HI fast  setup at mac_rx_tdata[0]         -70.4   -67.0   -3.4
   FUNC_HI fast  latest output mac_tx_tdata[0]    249.7   246.2   3.4
   FUNC_LO slow  setup at dma_in_data[0]          -94.6   -90.1   -4.5
   FUNC_LO slow  hold at dma_in_data[0]           142.3   138.0   4.3
   FUNC_LO slow  latest output dma_out_data[0]    489.5   485.1   4.4
   FUNC_LO slow  earliest output dma_out_data[0]  465.3   460.8   4.5
   FUNC_LO slow  setup at mac_rx_tdata[0]         -52.2   -49.7   -2.5
   FUNC_LO slow  latest output mac_tx_tdata[0]    402.9   400.2   2.8
   FUNC_LO fast  setup at dma_in_data[0]          -88.8   -85.6   -3.2
   FUNC_LO fast  hold at dma_in_data[0]           113.3   110.1   3.2
   FUNC_LO fast  latest output dma_out_data[0]    297.5   294.0   3.4
   FUNC_LO fast  earliest output dma_out_data[0]  285.0   281.7   3.2
   FUNC_LO fast  setup at mac_rx_tdata[0]         -65.5   -63.0   -2.6
   FUNC_LO fast  latest output mac_tx_tdata[0]    245.1   242.3   2.8
   SHIFT slow    setup at dma_in_data[0]          -172.5  -172.1  -0.4
   SHIFT slow    hold at dma_in_data[0]           225.0   225.1   -0.0
   SHIFT slow    latest output dma_out_data[0]    572.9   572.5   0.3
   SHIFT slow    earliest output dma_out_data[0]  543.1   542.7   0.4
   SHIFT slow    setup at mac_rx_tdata[0]         -143.9  -143.5  -0.4
   SHIFT slow    latest output mac_tx_tdata[0]    497.8   497.5   0.3
   SHIFT fast    setup at dma_in_data[0]          -120.4  -120.0  -0.4
   SHIFT fast    hold at dma_in_data[0]           146.2   146.0   0.2
   SHIFT fast    latest output dma_out_data[0]    330.6   330.0   0.6
   SHIFT fast    earliest output dma_out_data[0]  316.7   316.4   0.3
   SHIFT fast    setup at mac_rx_tdata[0]         -126.0  -125.6  -0.4
   SHIFT fast    latest output mac_tx_tdata[0]    307.6   307.0   0.6
   ============  ===============================  ======  ======  ==========

10.3 LEF abstract
-----------------

The abstract is parsed and compared with the routed DEF. The check requires
the LEF size to equal the die, every signal pin of the DEF with its direction,
layer and rectangle, each pin on exactly one edge in the layer of that edge
(M5 on the north and south edges, M4 on the west and east), M1 to M7
obstructed over the whole die, the M8 obstructions equal to the DEF's M8 power
stripes, and the VDD and VSS pins equal to its M9 stripes, with no
obstruction on M9. Table 22 gives the result.

.. table:: Table 22. LEF abstract against the routed DEF, route_12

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


11 Limitations
==============

The limitations of Table 23 stay with the block as it stands. They are
stated for the integrator rather than removed, and each is open.

.. table:: Table 23. Limitations

   =================  ==================================================  ==================================================
   Item               Limitation                                          What the chip or the emulator must do
   =================  ==================================================  ==================================================
   LR-05              Held responses keep entries of the shared           hand over READ responses well within the
                      response queue for the whole READ. With READs       requesters' retry time, or keep READs
                      outstanding and held ACKs on seven QPs, every       outstanding on fewer than seven QPs at once
                      request on the port is dropped until a READ         (Section 7.4)
                      completes.
   LR-11              If rst_emu_n reaches the two ends of the link on    drive rst_emu_n from a register on the falling
                      different clk_emu edges, a delivery can arrive      edge of clk_emu with small skew between the ends
                      twice or a message be lost. The link has no         (Section 4.4)
                      sequence numbers.
   LR-12              ACKED, ERROR and CNP_RECEIVED notices in the        read the QP record of every QP with requests
                      transmit FIFO are lost at a link reset.             outstanding after each link reset (Section 7.3)
   GR-03              GRANT flits wait behind deliveries, so READ         allow for the slower READ responses, and use
                      responses take up to 46% longer while the block     each GRANT as soon as it arrives (Section 7.5)
                      delivers long requests.
   GR-04              One GRANT flit is sent for each page freed on its   allow for the slower deliveries under one-page
                      own, so deliveries of short packets take longer     traffic (Section 7.5)
                      (5,179 ns against 4,659 ns in the review's probe).
   Epoch rule         The RTL of route_12 (commit 4e2db36, built by the   build the emulator to the epoch rule
                      flow of commit 34228e6) has the epoch rule of
                      Section 7.2, which settles review findings GR-01
                      and GR-02. signoff_8 ran on route_12 of this RTL.
   clk_hi duty cycle  On route_12 the routed clock path takes 27.9 ps     supply a clk_hi low phase of at least 490.9 ps
                      of a low pulse at the clk_core root and 40.9 ps at  (Section 3.1)
                      mac_clk, so a 450 ps source phase does not keep
                      the 450 ps pulse limit.
   Derates            The timing views carry no OCV derate.               cover the block's 5% derate and the macros' 10%
                                                                          with the chip's own derates (Section 10.2)
   SRAM views         The kit's macros have typical timing only and no    treat every figure through the macros as an
                      layout.                                             estimate, and replace the four kinds of macro in
                                                                          the GDS for a chip with real memories (Section 9)
   =================  ==================================================  ==================================================

The clock switch simulations count beats but do not compare their data or
order across a switch. That no beat is lost rests on the monitor's finding
that no edge appears at the root or at mac_clk during a switch other than a
source edge (tsa clock switch, Section 3).

The following were not measured: the lead of the macro clock pins over the
register leaves (Section 9), the power under sustained line-rate traffic in
FUNC_HI alone and any dynamic drop (Section 8). The sign-off figures of these
notes (routing, sign-off slack, power, static drop, clock and port skew) are
those of signoff_8 on route_12 (Section 1).

==============================================================
tsa plan
==============================================================

1 Design
========

The transport speed adapter (tsa) puts the RDMA adapter model of a hardware
emulator on one port of a live 200GbE fabric. It carries the timing-critical
part of RoCEv2 reliable-connected transport for 256 queue pairs (QPs). Requests
from the fabric are checked and acknowledged at line rate, staged, and passed
to the emulator in PSN order at the much lower rate of the emulator link.
Packets from the emulator are sent at line rate and held until the fabric
acknowledges them, so a NAK or a timeout is answered by a replay from the
block. A 512-bit switch-to-host DMA bus passes through the block from north
to south on clk_hi. The chip has four instances, one for each port.

The block is one flat level with top module ``tsa``, built in the ASAP7 PDK
for a 1.0 GHz core clock. It is planned at about 50,000 placed cells and 11
SRAM macros, and the three modes FUNC_HI, FUNC_LO and SHIFT are timed on one
routed database. What is seen at the ports and registers is specified in
the interface specification. This document derives the sizes, budgets and margins, and
gives the clocking and the floorplan.

In normal operation a request from the MAC is parsed as its beats arrive and
written into the receive half of the staging buffer. The QP lookup starts when
the BTH has arrived, and the QP update is committed once the ICRC result is
known after the last beat. The response generator builds the ACK or NAK from
the request's own headers and the QP record, and the transmit scheduler puts
it on the MAC. The reissue engine later delivers the accepted request from the
staging buffer to the emulator through the bridge. In the other direction the
emulator hands over whole packets without ICRC. They are kept in pages of the
transmit half, sent with the ICRC appended, and freed when acknowledged.

No synthesis or placement has been run yet. The figures below are estimates
from the kit's LEF and Liberty views and the unit estimates of Section 8. The
measured figures come from the first synthesis and placement and are recorded
in runs/.

2 Packets, throughput and latency
=================================

2.1 Packet sizes
----------------

The path MTU is 1024 bytes of payload. Table 1 builds the longest packet that
the block must take, a WRITE only with immediate on a VLAN-tagged IPv6 frame.

.. table:: Table 1. Longest packet

   ========================  =====
   Part                      Bytes
   ========================  =====
   Ethernet with VLAN tag    18
   IPv6                      40
   UDP                       8
   BTH                       12
   RETH                      16
   ImmDt                     4
   Payload                   1,024
   ICRC                      4
   Total                     1,126
   ========================  =====

At 32 bytes a beat this is 1,126 / 32 = 35.2, so 36 beats. All length rules,
reservations and counters are sized for 36 beats. On the emulator link the same
packet has no ICRC, 1,122 bytes, which is ceil(1,122 / 16) = 71 data flits
plus the PACKET and END flits, 73 flits in all.

The shortest packet is Ethernet 14, IPv4 20, UDP 8, BTH 12 and ICRC 4, or 58
bytes. The MAC pads it to the 60-byte minimum frame without FCS, which is two
beats. On the line a minimum frame takes 64 bytes with FCS plus 8 of preamble
and 12 of gap, 84 bytes.

2.2 Throughput
--------------

The MAC interface moves one 256-bit beat a core cycle in each direction. That
is 256 x 1.0 GHz = 256 Gbit/s in FUNC_HI against the 200 Gbit/s line, and
256 x 0.625 GHz = 160 Gbit/s in FUNC_LO against 100 Gbit/s. A frame of L bytes
without FCS takes ceil(L / 32) cycles at the MAC and (L + 24) x 8 / 200 ns on a
200GbE line. Since (L + 31) / 32 <= (L + 24) / 25 for L of 1 or more, the
beat rate keeps up with any frame length in FUNC_HI, and with more margin in
FUNC_LO.

The receive side takes a new packet every 3 cycles. Minimum frames arrive every
84 x 8 / 200 = 3.36 ns at 200 Gbit/s, which is 3.36 cycles in FUNC_HI, and
every 6.72 ns at 100 Gbit/s, which is 4.2 cycles of 1.6 ns in FUNC_LO. The
packet rate therefore leaves 12% in FUNC_HI and 40% in FUNC_LO.

The emulator link carries one 128-bit flit a cycle of clk_emu, or
128 x 200 MHz = 25.6 Gbit/s each way. That is a tenth of the MAC rate in
FUNC_HI and 1/6.25 of it in FUNC_LO. Under sustained load the receive half
therefore fills, and the block paces the fabric with RNR NAKs and CNPs
(Section 10.1).

The testbench prints the figures of Table 2 from its sustained workload, and
sign-off holds them to the limits given.

.. table:: Table 2. Throughput and latency figures

   ===========================  ======  ==========================================
   FIGURE name                  Limit   Meaning
   ===========================  ======  ==========================================
   hi_rx_beats_per_cycle        >= 1.0  receive beats a cycle, FUNC_HI
   lo_rx_beats_per_cycle        >= 1.0  receive beats a cycle, FUNC_LO
   hi_tx_beats_per_cycle        >= 1.0  transmit beats a cycle while tready, FUNC_HI
   lo_tx_beats_per_cycle        >= 1.0  transmit beats a cycle while tready, FUNC_LO
   hi_rx_cycles_per_packet      <= 3.0  cycles between packet starts, FUNC_HI
   lo_rx_cycles_per_packet      <= 3.0  cycles between packet starts, FUNC_LO
   ack_latency_cycles           <= 13   largest over uncontended requests
   ===========================  ======  ==========================================

2.3 Latency to the first ACK beat
---------------------------------

At most 13 cycles may pass from the last request beat accepted (cycle 0) to
the first ACK or NAK beat presented on mac_tx_tdata, when nothing else
contends. Table 3 gives the budget by stage.

.. table:: Table 3. Latency budget

   ==================================================  ======  =============
   Stage                                               Cycles  Ends in cycle
   ==================================================  ======  =============
   Last-beat register and ICRC fold of the last beat   2       2
   ICRC compare and packet verdict                     1       3
   QP update and ACK or NAK decision                   1       4
   Response queue and coalescing                       1       5
   Header build and IPv4 header checksum               2       7
   Transmit arbitration and output register            2       9
   ==================================================  ======  =============

The first beat leaves in cycle 9, which is 9 ns in FUNC_HI and 14.4 ns in
FUNC_LO, and 4 cycles of the 13 are kept as margin. A request on a QP with an
outstanding READ waits for the READ's last response (the interface specification
Section 4.2), and a response behind a frame already on the MAC waits up to 35
cycles, because frames are never interleaved. Both count as contention, so the
latency figure is taken on QPs without an outstanding READ and with the
transmit side idle.

3 Port budgets
==============

Table 4 gives the port budgets, which count from the mean clock arrival at the
block's registers, and the time that each leaves inside the block. Minimum
delays are 0 everywhere. The time inside is the period less the budget and the
setup uncertainty, and it holds the pin buffer, the wire and the register's
setup for an input, or the clock-to-output and the wire for an output.

.. table:: Table 4. Port budgets

   =====================  ========  =========  ==================  ==================
   Interface              Clock     Period ns  Budget in, out ns   Left inside ns
   =====================  ========  =========  ==================  ==================
   MAC, FUNC_HI           clk_core  1.0        0.40, 0.40          0.57
   MAC, FUNC_LO           clk_core  1.6        0.64, 0.64          0.91
   DMA in, north          clk_hi    1.0        0.55                0.42
   DMA out, south         clk_hi    1.0        0.50                0.47
   Emulator link, east    clk_emu   5.0        2.25, 2.25          2.60
   APB, east              pclk      10.0       5.0, 5.0            4.70
   All ports, SHIFT       scan_clk  10.0       4.0, 4.0            5.70
   =====================  ========  =========  ==================  ==================

For example the MAC inputs in FUNC_HI leave 1.000 - 0.400 - 0.030 = 0.570 ns,
and the DMA inputs leave 1.000 - 0.550 - 0.030 = 0.420 ns. The DMA budgets are
the tightest, so the two feedthrough stages sit directly under their pins
(Section 12.3). Drivers and loads at the ports are given in the integration
notes, Section 5.

4 Clocks
========

4.1 Clock list
--------------

Table 5 lists the clocks. The uncertainty is given for setup and then hold.

.. table:: Table 5. Clocks

   ========  ===========================  =========  ===============  ===================================
   Clock     Source                       Period ns  Uncertainty ps   Registers
   ========  ===========================  =========  ===============  ===================================
   clk_hi    port, PLL A                  1.000      30, 10           feedthrough in both functional
                                                                      modes, core in FUNC_HI
   clk_lo    port, PLL B                  1.600      50, 10           core in FUNC_LO
   clk_core  core scan mux output         as source  as source        core registers and macros,
                                                                      except the bridge's emulator side
   clk_emu   port, emulator link          5.000      150, 10          emulator side of the bridge
   pclk      port                         10.00      300, 10          APB register file
   scan_clk  port                         10.00      300, 10          scanned registers in SHIFT
   ========  ===========================  =========  ===============  ===================================

clk_hi and clk_lo come from different PLLs and are asynchronous to each other
and to clk_emu and pclk.

4.2 Clock structure
-------------------

clk_core is made in ``tsa_clocks`` from kit cells behind wrappers. A glitch-free
mux selects clk_hi or clk_lo. Each source has a pair of enable flops clocked on
its falling edge, and the two enables interlock, so the old clock stops low
before the new one starts. The gating and the scan mux are one AO222 level
whose enables carry scan_mode, because the insertion budget has no room for
three levels. The select is CONTROL.CLOCK_SELECT (the interface specification
Section 7.2), and after presetn the mux is on clk_hi. A switch ends within 8
clk_lo cycles (12.8 ns) of the select's change at the mux, and no pulse at the
clk_core root is narrower than 450 ps, in both directions under traffic. Half a
clk_hi period is 500 ps, so the mux itself leaves 50 ps for duty-cycle error of
the source.

The feedthrough registers take clk_hi through a scan mux of their own, and
clk_emu and pclk have one each, so all scanned registers shift on scan_clk.

The clock root is the core mux at the centre of the core. Above it an H-tree on
M7 with large buffers reaches about 16 taps, one for each 57 x 45 um tile of the
core, and the tree builder works below the taps. Clock cells are SLVT. The
feedthrough branch is padded to the core's arrival, because clk_hi must meet
the skew limit over the feedthrough registers and the core together in
FUNC_HI.

The macros' clock pins hang on tree nodes about 50 ps ahead of the registers'
leaves. This absorbs most of the macros' 50 ps hold time, which would
otherwise need about five hold buffers on each macro input. The cost is 50 ps
of setup on paths into the macros, and the macros' inputs and registered
outputs keep over 600 ps of setup slack.

The MAC client runs on clk_core, which the block forwards on mac_clk through
one buffer beside the pin. After the tree is built, the flow feeds that buffer
from whichever of the ten core-tree nets nearest the pin brings the pin's
edge closest to the registers' mean arrival at both corners, so the MAC
budgets of Table 4, counted from that mean, hold at the pin. The routed block
is also timed with the budgets moved by the pin's offset from the mean. While clk_core is
stopped during a switch, neither side of the MAC interface has an edge, so no
beat is lost.

4.3 Insertion delay and skew
----------------------------

The insertion delay from any clock pin to the registers is at most 350 ps at
SS, the muxes included, from either source of clk_core. Table 6 splits it by
stage.

.. table:: Table 6. Clock insertion budget at SS

   ===================  ======  =====================================================
   Stage                ps      Contents
   ===================  ======  =====================================================
   Pin to root          100     pin buffer, trunk of about 90 um from the north pins
                                to the core centre, the AO222 gating and scan level
   Root to registers    250     H-tree on M7 to about 16 taps, tree below the taps
   Total                350
   Macro clock pins     300     about 50 ps ahead of the registers' leaves
   ===================  ======  =====================================================

Skew is at most 80 ps within each domain in each mode. For clk_hi in FUNC_HI
this covers the feedthrough registers and the core together. A trial tree on
the first placed netlist measures each stage against Table 6 before routing,
and the project's insertion and skew script measures each domain in each
mode. Both results are recorded in runs/.

5 Modes
=======

Table 7 lists the modes, all timed on the one routed database.

.. table:: Table 7. Modes

   =======  =========  =======  ===========  ==============  =========================================
   Mode     scan_mode  scan_en  clk_core     Feedthrough     Case analysis
   =======  =========  =======  ===========  ==============  =========================================
   FUNC_HI  0          0        clk_hi       clk_hi          glitch-free mux held on clk_hi at its
                                                             enable flops
   FUNC_LO  0          0        clk_lo       clk_hi          glitch-free mux held on clk_lo
   SHIFT    1          1        scan_clk     scan_clk        all scan muxes on scan_clk, clock gates
                                                             held open by their test enable
   =======  =========  =======  ===========  ==============  =========================================

The implementation flow reads one merged constraint file in which both sources
pass the mux as physically exclusive clocks and the test ports are left free.
Sign-off reads one constraint file for each mode. Constraints are written in
ps and fF. Capture (scan_mode 1, scan_en 0) is not a timed mode. In SHIFT
the constraint file holds scan_en at 1 on the scan flops' SE pins rather than
on the port, because OpenSTA turns off a clock gate's rising clock arc when
its SE pin is a constant 1, which leaves every gated register unclocked. The
clock gates then take scan_en as an input with the scan port budget.

6 Resets
========

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer of that domain. Datapath registers take a
synchronous reset from the synchronizer output, so that all registers except
the synchronizers and the clock mux has a scan twin. Table 8 lists the resets
and the synchronized copies that other domains read. What each reset does
alone, and the first cycle in which each port accepts a transfer afterwards,
are given in the interface specification, Tables 8 and 9.

.. table:: Table 8. Resets

   ==========  ==============  ==========================================  ====================================
   Reset       Domain          Copies in other domains                     Reaches
   ==========  ==============  ==========================================  ====================================
   rst_core_n  clk_core        pclk (STATUS.CORE_RESET, PSLVERR on core    all core units and the core side
                               registers)                                  of the bridge, not its pointers
   rst_emu_n   clk_emu         clk_core (core-side FIFO pointers), pclk    emulator side, both FIFOs, credits,
                               (STATUS.LINK_RESET)                         not the sent END count
   rst_ft_n    clk_hi          none                                        the two feedthrough valid stages
   presetn     pclk            clock mux enable flops                      APB register file, clock select
   ==========  ==============  ==========================================  ====================================

A synchronizer's output asserts without a clock, so it can change inside the
setup window of an edge of its own clock. It therefore only clears registers.
State that a reset keeps (the bridge FIFO pointers and their Gray copies, the
sent END count and the APB handshake in the core) is steered only by a copy of
the reset taken through two more flops of the same clock, which changes at an
edge. The core-side FIFO writer thus stops up to three clk_core edges after
rst_emu_n falls, and the emulator side, which sees the busy flag rise at the
reset itself, discards what it writes meanwhile. ``make reset-steering`` lists
every register that a synchronizer output can change while it keeps its own
value through the reset, and fails on any.

After rst_core_n the core writes all 256 QP records FREE, one a cycle, before
it takes a packet or a set-up. The count of delivery END flits sent on the link
(Section 10.3) is cleared only when rst_core_n and rst_emu_n are asserted
together, as at power-up, and it does not advance while rst_emu_n is asserted.
The resets need no order among themselves, with one exception at power-up. The
clock mux has no defined state until presetn has been asserted, so rst_core_n
must be released after presetn has been asserted once (integration notes,
Section 4.2).

7 Clock-domain crossings
========================

Table 9 lists the crossings. Each is bounded by set_max_delay equal to the
shorter of the two periods, with no hold check. No multicycle or false path is
used inside one clock without a proof or a testbench assertion.

Every synchronizer has two stages, clocked by the receiving clock. The data,
pointer and handshake synchronizers (tsa_sync) and the reset synchronizers
(tsa_reset_sync) take the rising edge. The enable synchronizers of the
glitch-free mux (tsa_clock_sync) take the falling edge of their source, so that
an enable changes while that source is low. A synchronizer's output therefore
follows its input by exactly two active edges of the receiving clock, and a
reset is released at the second rising edge after its port rises. The column
Stages of Table 9 gives the depth and the edge. A stage clocked on the other
edge would halve the resolution time of the crossing, so a unit testbench of
the three wrappers (``make sync-check``) checks the depth at random phases of
the source clock, with a check on the second stage of every pair.

.. table:: Table 9. Crossings

   ===================================  ============  ============  =====================  ============================================
   Signals                              From          To            Stages                 Scheme
   ===================================  ============  ============  =====================  ============================================
   TIMEBASE, TIMEOUT, QP command and    pclk          clk_core      2, rising              quasi-static registers, request and
   QP_DATA                                                                                 acknowledge through two-flop synchronizers
   Counters and QP read-back            clk_core      pclk          2, rising              same handshake, data held until acknowledged
   Bridge write pointers                clk_emu,      clk_core,     2, rising              Gray code, two-flop synchronizers, data in
                                        clk_core      clk_emu                              the two-clock macros
   Bridge read pointers                 clk_core,     clk_emu,      2, rising              Gray code, two-flop synchronizers
                                        clk_emu       clk_core
   Counts of sent END flits (6 bits)    clk_emu       clk_core      2, rising              Gray code, two-flop synchronizers, read
   and core reset announcements                                                            after a link reset only once the
   (2 bits)                                                                                transmit reader has settled
   CONTROL.CLOCK_SELECT                 pclk          clk_hi,       2, falling             enable flop pairs on each source's falling
                                                      clk_lo                               edge
   CLOCK_ACTIVE, SWITCHING              mux enables   pclk          2, rising              two-flop synchronizers
   Clock-active flag for TIMEBASE       mux enables   clk_core      2, rising              changes only while clk_core is stopped,
                                                                                           checked by a testbench assertion
   rst_core_n, rst_emu_n, rst_ft_n,     port          own domain    2, rising (release)    asynchronous assertion, two-flop release
   presetn
   Reset copies of Table 8              own domain    other domain  2, rising              two-flop synchronizers
   ===================================  ============  ============  =====================  ============================================

The DMA feedthrough has no crossing, because it is sampled and driven on clk_hi
and has no path to the core.

The scan chains also join asynchronous clocks, where a chain passes from one
clock tree to another through a lockup latch. No register takes its SI input
in functional use, so each such link is bounded like a crossing, with no hold
check. The integration notes (Section 3.6) list every pair of launch and
capture clocks of each mode with its relation.

8 Units
=======

Table 10 lists the units, one module per file, with the cell counts estimated
for the trial netlist. The QP unit, staging buffer and reissue engine sit
together under ``tsa_engine``. Each kit cell and macro that the RTL names is
behind a wrapper: ``tsa_clock_gate``, ``tsa_sync``, ``tsa_clock_mux``,
``tsa_ram_256x256``, ``tsa_ram_256x64``, ``tsa_ram_128x64`` and
``tsa_regfile_64x64``.

.. table:: Table 10. Units

   ==================  =======================  ================  =======================================
   Unit                Module                   Cells             Function
   ==================  =======================  ================  =======================================
   Receive parser      tsa_rx_parser            7,000             Ethernet, IPv4 or IPv6, UDP, BTH and
                                                                  extended headers from 256-bit beats,
                                                                  ECN CE, drops and counts
   ICRC engine         tsa_icrc, two instances  2 x 2,000         CRC-32 of 256 bits a cycle, one checks
                                                                  and one generates
   QP unit             tsa_qp_unit              7,000             QP cache, PSN window, duplicate and
                                                                  sequence checks, timer sweep
   Response generator  tsa_resp_gen             6,000             ACK, NAK and CNP build, coalescing,
                                                                  IPv4 checksum, read response order
   Transmit scheduler  tsa_tx_sched             3,500             response, new packet, read response
                                                                  and replay arbitration, ICRC insertion
   Staging buffer      tsa_staging              4,500             bank control, receive ring, transmit
                                                                  pages, replay chains
   Reissue engine      tsa_reissue              5,000             PSN-ordered delivery, outstanding
                                                                  reads, retry and RNR timers
   Emulator bridge     tsa_emu_bridge           4,000             two FIFOs, credits, 256 to 128 bit
                                                                  gearboxes
   Register file       tsa_regs                 2,500             APB4 completer, counters, QP commands
   Feedthrough         tsa_feedthrough          1,100             513 bits, two stages on clk_hi
   Clocks and resets   tsa_clocks, tsa_resets   100               clock muxes, reset synchronizers
   Logic                                        44,700
   Physical additions                           9,000 to 12,000   port buffers (2,005 ports), macro input
                                                                  hold, scan shift hold, clock tree,
                                                                  repair
   Placed total                                 53,700 to 56,700
   ==================  =======================  ================  =======================================

The total assumes 16 cache entries. Each entry is about 260 cells (Section
9.2), so 8 entries remove 2,080 cells and 20 entries add 1,040. Even at 8
entries the estimate is 51,620 to 54,620 cells, above the planned 50,000. The
cell count at the first synthesis and placement sets QP_CACHE_ENTRIES, and if
no accepted value brings the count near 50,000 the planned size is corrected.
The design is not cut to reach it.

The first synthesis of the full RTL counted 73,773 cells at 16 entries, so
QP_CACHE_ENTRIES is set to 8, the floor of the accepted range. The units then
grew with the rules that the protocol models and the testbench settled (the
receive ring's record lines, the READ table of the requester chains, the
response queue of eight entries, the link-reset re-delivery), and run
place_2 (runs/place_2.rst) counts 81,500 synthesized cells, 23,762 of them
registers, and 89,067 placed standard cells. The planned size is therefore
corrected to about 90,000 placed cells before the clock tree, within the
specification's ceiling of 100,000. The estimate of Table 10 missed mainly the
registers: the per-packet records of the transmit half (about 4,000), the
addresses kept by the response queue and its tags (about 5,000), and an
inverter on the output of each flop, because the kit's scan flops have only
an inverted output (about 15,000 inverters).

The routed design of release 1.0, route_12, held 109,287 standard cells,
over the specification's ceiling of 100,000. Each kind of added cell was
then taken back to its cause (Section 13.2), and route_14 holds 99,396.
route_15 holds 90,017 (77,826 synthesized), because the data fields that
their valid bits qualify left the synchronous reset branches (Section 6) and
lost their reset multiplexers (runs/route_15.rst, Table 2). Table 10a gives
the cells by kind, from ``make cell-kinds``, with the synthesized netlist of
each. Before the scan chains were stitched by clock
leaf after the tree, route_6 held 123,680 cells, of them 23,444 hold buffers
(runs/route_7.rst).

.. table:: Table 10a. Standard cells by kind

   ===============================  ===========  ========  ===========  ========
   Kind                             Synthesized  route_12  Synthesized  route_14
                                    (route_12)             (route_14)
   ===============================  ===========  ========  ===========  ========
   All standard cells               87,430       109,287   87,100       99,396
   Flip-flops                       25,555       25,555    25,555       25,555
   Scan lockup latches              0            92        0            64
   Clock gates                      1,800        3,039     1,800        1,800
   Inverters on a register output   11,538       10,808    12,239       11,788
   Other inverters                  5,020        5,259     4,306        4,540
   Hold buffers                     0            8,807     0            2,805
   Repair buffers and clones        0            8,275     0            5,768
   Port buffers                     0            1,863     0            1,996
   Clock tree buffers               0            1,051     0            985
   Scan shift and output buffers    0            31        0            28
   Scan enable tree buffers         0            0         0            513
   Other logic                      43,517       44,507    43,200       43,554
   ===============================  ===========  ========  ===========  ========

9 Queue-pair state
==================

9.1 Record layout
-----------------

Each QP has a 128-bit record (the interface specification, Table 5), stored across the two
256x64 macros at the QP's address. Bits 63:0 form word 0 and bits 127:64 form
word 1. Table 11 shows where the fields fall.

.. table:: Table 11. QP record in the macros

   ====================  =========  ====  ======  ============================
   Field                 Bits       Size  Word    Updated by the loop
   ====================  =========  ====  ======  ============================
   EPSN                  23:0       24    0       yes
   UPSN                  47:24      24    0       yes
   MSN                   71:48      24    0, 1    yes
   PEND                  76:72      5     1       yes
   RTRY                  79:77      3     1       yes
   READ                  82:80      3     1       yes
   STATE                 84:83      2     1       yes
   DLN                   90:85      6     1       yes
   HEAD                  96:91      6     1       yes
   TAIL                  102:97     6     1       yes
   RQPN                  126:103    24    1       no, read for each ACK
   CHN                   127        1     1       yes
   ====================  =========  ====  ======  ============================

The loop updates 104 bits. STATE, DLN and CHN all lie in word 1, so the timer
sweep reads one macro for each QP.

9.2 Cache
---------

The QP unit keeps a fully associative cache of QP_CACHE_ENTRIES entries, 16 as
planned and 8 to 20 accepted. The update loop matches the QP against the tags,
compares the 24-bit PSN with EPSN modulo 2^24 against the window, selects the
next state and writes it back, all in one cycle. A receive update and a
completion update on one cached QP can therefore follow in consecutive cycles.
The tag match and the window bounds may be prepared a cycle ahead, but the
loop has no bypass register and no stall.

An entry holds the whole record, because the macros have no write mask and
each ACK needs RQPN. Its cost is estimated as follows:

* 128 record flops, 8 tag flops, a valid flop and 4 age bits for the
  least-recently-used choice, 141 flops,
* about 100 cells as its share of the 128-bit one-hot read select,
* about 20 cells of tag compare, age update and clock gate.

That gives about 260 cells an entry, 4,160 cells at 16 entries, 2,080 at 8 and
5,200 at 20. An idle QP leaves a 16-entry cache after 16 misses on other QPs,
which at one packet every 3 cycles takes 48 ns in FUNC_HI.

9.3 Miss budget and timer sweep
-------------------------------

A miss reads both words of the QP in one macro cycle and writes the evicted
entry's record back whole in another, two macro cycles in all. With a new
packet every 3 cycles, a miss on each packet therefore takes 2 of the 3 macro
cycles a packet allows, and the third is left for the timer sweep.

The sweep reads word 1 of one QP in each free cycle and fills a QP whose
deadline has passed, so that QPs outside the cache still time out and retry.
With one free cycle in three it reaches all 256 QPs in 256 x 3 = 768 cycles,
which is 768 ns in FUNC_HI and 1,229 ns in FUNC_LO. Timer and requester
fills also go ahead of it, and it stays on a found deadline while the timer
event waits for the table, so a round can be longer. The longest gap between
two visits of one QP in the testbench was 782 cycles, at a miss on every
received packet. A longer round delays a deadline's action but loses no
deadline, because a passed deadline stays passed (Section 9.4).

Events from the emulator (COMPLETION, QP_SETUP and packets handed to the block)
also need the record. On a cached QP they use no macro cycle, but on an
uncached one they need a fill. To keep rounds near 768 cycles the sweep keeps
its cycle in three, and emulator fills take only the cycles that receive misses
leave. At the fastest 200GbE rate, one minimum frame every 3.36 cycles, 768
cycles hold 228 frames, whose misses take 456 cycles. With 256 for the sweep,
56 cycles (28 fills) remain for the emulator side, and the bridge FIFO
holds back the rest through its credits. At the testbench's one packet every
3 cycles with a miss on each packet, no macro cycle is left for emulator fills
until the receive traffic pauses. The verdict queue is therefore not sized for
emulator misses: they wait in the bridge FIFO, and the emulator is held back by
its credits, which the pipeline model showed to be the only bounded choice.

The pipeline model fixed four rules that the loop and the macro port keep:

- A verdict whose QP is not yet cached waits, with the verdicts behind it,
  until its fill lands. The QP of the next event of each source (verdict,
  emulator event, timer) is not evicted, and an event whose QP was evicted
  while it waited asks for a fill again.
- The victim of a fill is the least recently used entry that the loop does not
  write in the same cycle and that holds no QP of the rule above.
- For a cached QP the sweep compares the deadline in the entry and uses no
  macro cycle.
- The macro port serves, in this order: the write-back of the evicted record in
  the cycle after its fill read, a fill for a packet header, the sweep once it
  has waited two cycles, other fills, the sweep.

Only two events write the record macros. After core reset the unit clears
all 256 addresses of both macros to zero, one address a cycle, before it takes
any event. When a fill evicts a valid entry, both words of that entry are
written back at its QP, whether the loop changed the entry or not, since the
cache keeps no dirty flag. The write follows the fill read by a cycle, and the
read record goes into the entry straight from the macro output. Fills read both
macros, the sweep reads word 1 only, and set-ups, tear-downs and QP_COMMAND
reads work on the cache entry. Entries held at a core reset are dropped
without a write-back, as the clear follows. Every non-zero word is therefore
written at an address whose record was read since that address was last
written. A check inside the macro's simulation model watches this at both
macros in every testbench run. Zero words are left out of the check, because the clear and the
write-back of an all-zero word look alike at the pins.

9.4 Timer ranges
----------------

Deadlines count ticks of a time base of TIMEBASE core cycles. The reset values,
1,000 cycles of 1.0 ns and 625 cycles of 1.6 ns, both give a tick of 1 us, so
deadlines mean the same time in both modes. DLN holds a deadline modulo 64
ticks. On its own it tells a passed deadline from a future one only within 32
ticks of the deadline, and a QP that the sweep cannot reach in that time
would read as not yet passed again. Each QP therefore has a 2-bit age in
registers, outside the record, which the loop clears whenever it sets DLN and
which counts the 16-tick boundaries of the time base after that, up to 3. A
deadline lies at most 31 ticks after the tick at which it is set, so an age
of 3 (33 ticks or more) means passed. Below that the age bounds the time since
the setting, and (now - DLN) mod 64 decides exactly. At ages 0 and 1 at most
31 ticks have passed, so now - DLN lies between -31 and 32 and the deadline
has passed below 33. At age 2, 17 to 47 ticks have passed, now - DLN lies
between -14 and 48, and the deadline has passed below 49.

The sweep takes the age and the tick with the record it reads, and the table
checks the deadline again with the age of the cycle in which it takes the
timer event. The clear reaches the age register a cycle after the loop's write,
and both readers see the cleared value in that cycle. Ticks of at least 32
cycles keep two boundaries at least 512 cycles apart, which the clear relies
on. The 256 ages cost 512 registers.

A deadline is therefore acted on once the sweep reaches its QP and the table
takes the event, however long a wait of chain events or a lengthened round
has held them back. Between the setting and the action lie the delay, less up
to one tick, and up to one round, which at 768 cycles is 768 ns in FUNC_HI and
1.23 us in FUNC_LO.

With the reset values the retry delay is 16 us and the RNR delay 4 us, and the
longest delay at a 1 us tick is 31 us. TIMEBASE fields of 32 to 65,535 cycles
give ticks of 32 ns to 65.5 us on clk_hi, which allows delays up to about
2.0 ms.

10 Staging and emulator link
============================

10.1 Receive half
-----------------

Banks 0 and 1 of the staging buffer form the receive half, 2 x 256 lines of
32 bytes, or 512 lines and 16,384 bytes. It is a ring that keeps packets in
arrival order until the reissue engine has delivered them. A packet is written
as it arrives. Its first line is kept for its record and each beat takes one
more line, so the longest packet needs 37 lines. The write pointer never moves
back, because the next packet is being written by the time a verdict arrives.
Four small entries, one for each frame tag, carry a frame from its first beat
to its verdict, and the record is then written into the reserved line, in a
cycle in which the stream writer uses the other bank. The four tags rest on
the MAC client starting frames at least 3 cycles apart (interface
specification, Section 3.1). At that rate the pipeline model (protocol models,
Section 2) holds at most three frames between header and verdict, and the
fourth tag takes the frame whose first beats are arriving.

The record holds the packet's LENGTH, QPN, PSN and opcode, the verdict
(deliver or skip), the duplicate flag of a READ delivered again, and LINES,
the number of beat lines written (1 to 36). Records are written in arrival
order, one for each packet that was written, and the staging buffer counts
them. The reissue engine reads the record at its position only once that count
shows it written, so a line left from before a reset, or from the previous
turn of the ring, is never taken for a record. It then delivers the packet's
lines or skips them, and frees the record line and LINES beat lines in order.
LINES counts the beats written, not LENGTH, because a frame can carry bytes
after its IP length and a frame that fails a check may have no usable LENGTH.
The lines of a delivered packet are freed only once its END flit has been
counted as sent on the link (Section 10.3), so that a link reset can send it
again, and the lines of skipped packets behind it wait with it.

A packet is written only when 37 lines are free at its first beat, so the ring
takes new packets while at most 512 - 37 = 475 lines are in use, and it can
hold 13 longest packets (13 x 37 = 481 lines). What happens to a packet
that finds no room is specified in the interface specification, Section 6. The number of
waiting packets is otherwise limited by the lines alone. Two-beat frames take
3 lines each, so a burst of them holds up to floor(475 / 3) + 1 = 159 packets.

The ring drains at the link rate, so a full ring holds 16,384 x 8 / 25.6 =
5.12 us of deliveries. Under a sustained 200 Gbit/s stream of requests it
fills at 200 - 25.6 = 174.4 Gbit/s and is full after 16,384 x 8 / 174.4 =
752 ns, and after 1.76 us at 100 Gbit/s in FUNC_LO. From then on the RNR NAKs
and CNPs pace the fabric.

A stream of one beat a cycle alternates the two banks of its half, so each
bank is busy every other cycle. The slow stream of the same half needs
25.6 / 256 = 0.1 beat a cycle in FUNC_HI and 25.6 / 160 = 0.16 in FUNC_LO,
and it uses the other bank's free cycles, waiting at most one cycle for its
bank.

10.2 Transmit half
------------------

Banks 2 and 3 form the transmit half, 64 pages of 256 bytes (8 lines each),
again 16,384 bytes. A packet from the emulator takes ceil(LENGTH / 256) pages
from a free list. The longest, 1,122 bytes without ICRC, takes 5 pages
(1,280 bytes, 88% used). Each packet is freed on its own, a request when it
is acknowledged and a read response once it has been sent. A QP's
unacknowledged requests form a chain in PSN order whose head is the QP's replay
pointer, and a go-back-N replay follows the chain.

The pages are granted to the emulator in two pools (interface specification,
Section 5.1). Requests stay until the fabric acknowledges them, and a
responder may hold its acknowledgments behind a READ whose response is still
in the emulator's FIFO. With one shared pool, requests from the emulator can
take every page while such a READ response waits behind them, and two
adapters that each hold a READ from the other then wait for each other for
ever. The response pool therefore holds two longest READ responses, 10 pages,
so that at least one longest response always finds pages, and requests get
the other 54. A packet is taken from the FIFO as soon as the free list holds
its pages, and an emulator that keeps to its grants never leaves a packet
waiting there.

The request pool holds 10 longest requests (50 pages), which take
10 x 73 x 5 ns = 3.65 us to cross the link. The link therefore runs at full
rate with longest requests as long as the fabric's acknowledgments come back
within about 3.6 us.
The block sets AckReq on the requests that it sends by the rule of
the interface specification, Section 4.3, so a responder that acknowledges only on AckReq
cannot leave the half full.

10.3 Bridge FIFOs and credits
-----------------------------

Each direction of the bridge has a FIFO of 64 flits of 128 bits, two 64x64
register files side by side. The receiver of each direction returns one credit
for each flit that it frees, one credit a cycle, and after rst_emu_n it returns
its 64 initial credits over 64 cycles. A credit counter therefore runs from 0
to 64 and has 7 bits.

The link keeps its full rate while the credit round trip stays within 64
clk_emu cycles (320 ns). Table 12 gives the block's share of the round trip
when it receives.

.. table:: Table 12. Credit round trip, block side, in clk_emu cycles

   ====================================================  ======
   Step                                                  Cycles
   ====================================================  ======
   Input register at the east edge                       1
   FIFO write                                            1
   Write pointer to clk_core and core read (3 core       1
   cycles, at most 4.8 ns)
   Read pointer back through two flops                   2
   Credit output register                                1
   Total                                                 6
   ====================================================  ======

The emulator's wires and logic may take the other 58 cycles (290 ns) without
slowing the link. The core side reads a flit every core cycle, 5 times the
link rate in FUNC_HI and 3.1 times in FUNC_LO, so the FIFO fills only while the
core holds it back for QP table cycles (Section 9.3) or for pages of a packet
sent without a grant.

The held, granted and grantable page counts are registers of the staging
buffer. A returned page lowers the held count in the next cycle, the
grantable count follows a cycle later, and the reissue engine takes the GRANT
at its next choice between messages, so that no path runs from the free list
to the link in one cycle. No grant is offered in the cycle after a take, a
grant or a RESUME, while the grantable count still trails them.

The emulator side counts the END flits of deliveries that leave on
emu_tx_valid, modulo 64, and passes the count to the core in Gray code. An END
flit with abort set is not counted. The reissue engine frees the lines of a
delivery once the count shows its END flit sent. After a link reset it takes
the count again only once the transmit reader has settled, which happens after
the release and before any flit can be sent, so the count is then final. The
engine compares the count with its own count of END flits written, which
survives rst_core_n, and at rst_core_n it writes off the END flits written
before the reset. At most 16 deliveries wait for their END flit to be counted,
and at most 11 END flits written before a core reset can still be unsent, so
fewer than 32 are ever outstanding and the sign of the 6-bit difference tells
a new count from one still owed for written-off END flits.

11 Memories
===========

Table 13 lists the 11 macros. The sizes are those of the kit's LEFs.

.. table:: Table 13. Macros

   ===================  =================  =====  ==============  =========  ==================  ====================================
   Wrapper              Kit macro          Count  Size um         Area um2   Clock               Contents
   ===================  =================  =====  ==============  =========  ==================  ====================================
   tsa_ram_256x256      fakeram7_256x256   4      33.25 x 84.0    11,172.0   clk_core            staging, banks 0 and 1 receive,
                                                                                                 banks 2 and 3 transmit
   tsa_ram_256x64       fakeram_256x64     2      16.72 x 42.0    1,404.5    clk_core            QP records, word 0 and word 1
   tsa_ram_128x64       fakeram7_128x64    1      16.72 x 21.6    361.2      clk_core            outstanding reads in request order,
                                                                                                 QPN, first PSN, length and flags
   tsa_regfile_64x64    fakeregfile_64x64  4      8.36 x 28.0     936.3      write and read      bridge FIFOs, two a direction
                                                                             clocks
   Total                                   11                     13,874.0
   ===================  =================  =====  ==============  =========  ==================  ====================================

The areas are 4 x 33.25 x 84.0 = 11,172.000, 2 x 16.72 x 42.0 = 1,404.480,
1 x 16.72 x 21.6 = 361.152 and 4 x 8.36 x 28.0 = 936.320 um2, 13,873.952 um2 in
all.

The single-port macros allow one read or one write a cycle. The kit gives them
typical timing only, so they carry a 10% timing derate, and power and drop
figures that rest on them are estimates. Their clock-to-output is about 220 ps
before derate, so the macro outputs are registered before any logic. The kit
ships an empty stub for fakeram7_128x64 and a model with the wrong ports for
fakeregfile_64x64, so the project's simulation models of both are written from
the Liberty and LEF pins. The kit has no layout for any of the four, so the
block's GDS holds empty cells in their place.

12 Floorplan
============

12.1 Outline and utilization
----------------------------

The core is a rectangle of about 4:3 with the north and south edges long, and
cells, taps and macros fill 52% of it at the floorplan. Its height is set by
the staging column and its width by the utilization.

The staging column is two 84.0 um macros stacked, 168.0 um. A band of 3.0 um
at the north and south edges stays free of macros for the feedthrough stages,
and 4.0 um more is left for the rows and halos around the stacked macros, so
the core is at least 178 um tall. 660 rows of 0.270 um give 178.2 um.

The area at 52% is computed from the estimate of Table 10. About 45,000
synthesized cells of 0.16 um2 average take 7,200 um2. Taps and end caps,
about 11 of 0.029 um2 in each of 660 rows, take about 210 um2. With the
macros' 13,874 um2 that is 21,284 um2, and 21,284 / 0.52 = 40,931 um2. At
178.2 um tall the core is 229.7 um wide, rounded to 230.04 um (4,260 sites of
0.054 um). The core is then 230.04 x 178.2 um (40,993 um2, 51.9%) with an
aspect ratio of 1.29. A 4:3 rectangle of the same area would be 175.3 um tall,
too short for the staging column. The physical additions of Table 10 bring the
placed utilization to about 55%.

The outline was fixed at RTL freeze (09aae74), where the netlist filled 52.00%
of the core at the floorplan: die 272.970 x 206.280 um (56,308 um2), core
268.650 x 201.960 um (54,257 um2) inside a 2.16 um margin. The flow settings
hold the die size, and the floorplan takes it as given, so a later netlist
change moves the utilization and not the die. The floorplan stage reports the
utilization, and the floorplan check holds the die to the frozen size.

12.2 Regions
------------

The floorplan follows the data flow from west to east. Table 14 gives the
regions with their estimated fill, cell area at 0.16 um2 a cell plus macros,
over the region.

.. table:: Table 14. Regions

   ============  ========  ======================================================  ==========
   Region        Width um  Contents                                                Fill
   ============  ========  ======================================================  ==========
   West third    77        MAC port registers, receive parser, ICRC check, QP      42%
                           unit with its two macros, response generator, transmit
                           scheduler and ICRC generation
   Middle        76        staging macros in two stacked pairs, 33.25 um each,     88%
                           facing each other across a channel of about 9.5 um
                           for the bank control and the read and write registers
   East third    77        reissue engine with the outstanding-read macro,         23%
                           register file, bridge macros in a column near the east
                           edge with their pins facing west, emulator and APB
                           port registers in a strip along the east edge
   ============  ========  ======================================================  ==========

The west third carries almost twice the fill of the east third. Its logic stays
there because it lies between the MAC pins and the staging macros, and if the
first placement shows it too dense, the west third is widened and the east
third narrowed to match. The macros' pins all lie on one edge (M4), so the west
pair is mirrored to face the channel. The 256-bit staging read path to the
transmit scheduler crosses the west pair on M5 and M6, since the macros block
M1 to M4. It is registered in the channel and again at the transmit scheduler.
The clock root sits in the channel at the centre of the core.

12.3 Feedthrough
----------------

The first feedthrough stage lies in a band under the north pins and the second
in a band above the south pins, each spread along its edge under its pins. The
513-bit bus runs between them on M7 and M5, over the macros and the logic, and
so stays out of the macro field. It takes 513 of about 8,400 vertical tracks of
M5 (pitch 0.048 um) and M7 (pitch 0.064 um), about 6%. Bit i of dma_out lies
under bit i of dma_in, so each bit runs straight down the core, about 178 um,
in one clk_hi cycle. In each band 513 scan flops of 0.36 um2 take 187 um2 of
the 690 um2 strip, about 27%.

12.4 Pins
---------

Table 15 gives the pins of each edge. Pins on the north and south edges are on
M5 and those on the west and east edges on M4, both at a pitch of 0.048 um.

.. table:: Table 15. Pins by edge

   =====  =====  =================================================  =========  ============
   Edge   Pins   Ports                                              Length um  Tracks a pin
   =====  =====  =================================================  =========  ============
   North  519    dma_in_data, dma_in_valid, rst_ft_n, and the       230.0      9.2
                 five clocks at the centre
   South  547    dma_out_data, dma_out_valid, scan_mode,            230.0      8.8
                 scan_en, scan_in, scan_out
   West   585    ``mac_rx_*``, ``mac_tx_*``, mac_clk, rst_core_n    178.2      6.3
   East   354    ``emu_rx_*``, ``emu_tx_*``, ``apb_*``, rst_emu_n,  178.2      10.5
                 presetn
   Total  2,005
   =====  =====  =================================================  =========  ============

The pin order on each edge is given in the integration notes, Section 2.

12.5 Power grid and drop
------------------------

The grid has M1 and M2 rails, sparse straps on M5 to M7 and a mesh on M8 and
M9. Signal routing stays on M1 to M7. The block is fed from bumps on a 40 um
array for each rail, about 5.75 x 4.46, or 25 bumps a rail, over the core.
Sign-off takes as its sources the points on the M9 straps under each bump's
pad.

The static drop limit is 3% on each rail, 21 mV of 0.70 V, counted from the
bump to the cell rail. The block and the chip both add to it, so it is split
between them:

* the block's grid, from the feed points on the M9 straps down to the cell
  rails, takes 2.0% (14 mV),
* the bump, package and chip supply above the pad keep 1.0% (7 mV) and lie
  outside the block.

Sign-off's drop check holds the block's figure to the 3% limit, and the
project's floorplan-stage drop run holds it to the 2.0% share.

Each 256x256 macro is taken to draw 6 mW and each other macro 2 mW at 1.0 GHz,
4 x 6 + 7 x 2 = 38 mW in all. Sign-off adds the stated power less the 0.129 mW
leakage that the kit's views already charge, so each macro draws at least the
stated figure. The four staging macros put 24 mW on 11,172 um2, which is
2.1 W/mm2 from the macros alone. The grid over the staging field is sized for
3 W/mm2 to leave room for the channel's registers and bank control. At that
density the drop is computed on the grid alone at the floorplan, before the
grid is frozen. The logic's power comes from the testbench workload, and the
figures of the first placement are recorded in runs/.

13 Implementation
=================

The flow is one Tcl script per stage, each saving its database, and make runs
them in order: synthesis, floorplan and pins, power grid, scan insertion,
placement, clock tree, routing, ECO, and the GDS and hand-off views.
Synthesis uses LVT cells, with SLVT allowed on critical paths up to 32% of the
cells. Registers with an enable are clock gated. Scan replaces all registers
except the synchronizers and the clock mux. The scan stage stitches 16 chains
by location, so that placement starts with complete chains. Once the clock
trees are built, and before any timing repair, the chains are stitched again
by clock leaf: the registers of one leaf follow each other, the leaves of each
clock tree are taken in a snake over the die, and the order is cut into 16
chains of equal length. A lockup latch on the launching clock is placed where
a chain crosses from one clock tree to another, and where it passes to a leaf
clocked so much later that the shift would miss hold in SHIFT. Smaller
shortfalls are left to the hold repair. Placement builds a two-level buffer
tree for scan_en. The tree stage balances the four scan clock branches
before its repair, and after the ECO passes a trim takes out the hold delay
cells that every mode can spare at both corners (Section 13.2).

Sign-off covers the three modes of Table 7. The project's own scripts measure
what it does not: utilization, skew and insertion delay per domain and mode,
SLVT share, the scan shift through each chain, the four-state reset
simulation, the clock switch and the floorplan rules. The figures of each run
that decides something are recorded in runs/.

13.1 Synthesis warnings
-----------------------

The synthesis of commit f46a545 gives 37 warnings in six groups, and none of
them marks a fault. Table 16 gives each group with its reason, which was
found by reading the RTL, and the evidence for it. The paragraphs below the
table give the longer reasons.

.. table:: Table 16. Synthesis warnings

   =================  ==========================  ===============================  ================================================
   Group              Where                       What it says                     Why it does no harm, and the evidence
   =================  ==========================  ===============================  ================================================
   Declaration order  13 uses in tsa_qp_unit,     a name is used on a line above   Each name is a variable declared further down
                      tsa_reissue and             its declaration                  in the same module and is only read there, so
                      tsa_staging                                                  no implicit net is made and every tool takes the
                                                                                   declared variable. Both simulators build the
                                                                                   RTL, and sign-off's comparison of the final
                                                                                   netlist with the RTL passed in signoff_8.
   Response image     tsa_resp_gen, beat_data     the read of type_image at        beat_index runs from 0 to beat_final while a
                      load                        beat_index can pass its last     response is sent, and beat_final is at most 2.
                                                  entry, 2                         Index check over the eleven runs: 18,611 used
                                                                                   reads, 41 of entry 2, none past it.
   Spilled ICRC       tsa_tx_sched, write data    the bytes read from spill_crc    spill_shift plus spill_bytes is always 4, so the
                      of a spill beat             can pass its bit 31              highest bit read is 31. Index check over the
                                                                                   eleven runs: 43 used reads, all up to bit 31,
                                                                                   none past it.
   Clock select       tsa_regs,                   a pclk register steers a clock,  The select reaches the clk_core mux only through
                      CONTROL.CLOCK_SELECT        so registers on that clock       three or more register stages on the falling
                                                  could take new values of the     edges of clk_hi and clk_lo, so no clk_core edge
                                                  same pclk edge and race          is made from its new value. Structure of
                                                                                   tsa_clocks, ``make sync-check`` and
                                                                                   ``make mux-switch`` (signoff_8).
   Scan mode          20 named (feedthrough,      a change of scan_mode reaches    scan_mode is static. It changes only on entry
                      synchronizers, macro        the clock or reset of these      to or exit from test, with scan_clk stopped and
                      wrappers, receive parser,   registers and macro pins both    the four resets low, as the integration notes
                      ICRC) and 804 more by       true and inverted, so a pulse    require (Section 3.5). No run changes
                      count                       may be seen while it changes     scan_mode.
   Excluded cell      14 cells, the two stages    the netlist holds 14 cells of    The cell is excluded because it has no scan
                      of the seven reset          a kind that synthesis is told    twin. These 14 are instantiated by hand and
                      synchronizers               not to use                       kept, and the synchronizers are not scanned.
   =================  ==========================  ===============================  ================================================

**Response image.** tsa_resp_gen holds the response being sent as
type_image, three beats of 32 bytes, and loads beat_data with
type_image[beat_index] at every edge with busy and output_free. Only that
load uses the read. beat_index is set to 0 when an entry is taken and
advances by one with each loaded beat. The entry finishes at the load where
beat_index equals beat_final, and then busy falls or the next entry starts
again at 0. beat_final is 2 for a response of more than 64 bytes (a CNP, or
an ACK or NAK with IPv6) and 1 otherwise. It stays fixed while the entry is
sent, because the entry is marked started, so that no request merges into
it, is never held, so that no discard frees it, and stays valid, so that no
new request is written over it. beat_index therefore stays at or below 2 at
every load. After the last beat it may rest at beat_final plus 1 with busy
low, when no beat is loaded.

**Spilled ICRC.** tsa_tx_sched puts the ICRC into a beat of its own when the
last beat of a packet holds 29 to 32 bytes of message (message_bytes, which
is 1 to 32). At that edge spill_bytes is loaded with message_bytes minus 28,
1 to 4, and spill_shift with 32 minus message_bytes, 3 to 0, so their sum is
always 4. In the next cycle byte j of the write data, for each j below
spill_bytes, is bits 8(spill_shift + j) + 7 to 8(spill_shift + j) of
spill_crc, and the highest of these is bit 31. The spill beat is used when it
is loaded into the MAC register or pushed into the output queue, and not when
it is dropped for a voided slot.

Had either read passed the end, a four-state simulation would give an
unknown there and the netlist any value. The equivalence check lets an
unknown of the RTL match any value of the netlist, so its pass is no
evidence for these two reads. The evidence is the pair of index checks that
the testbench binds into the two units (tsa verification, Section 20). They
judge every read whose value is used in the eleven runs of ``make sim``, and
copies of the RTL with beat_final 3 and with spill_shift one larger fail
them.

**Clock select.** CONTROL.CLOCK_SELECT is a register of tsa_regs, clocked
by pclk through its scan mux and cleared by presetn. In tsa_clocks it passes
two flops on the falling edge of clk_hi (u_gfm_select) to want_lo. want_lo
feeds the state flops u_gfm_hi_enable and u_gfm_lo_grant, also on the falling
edge of clk_hi, and lo_grant passes two flops on the falling edge of clk_lo
(u_gfm_lo_enable) to lo_enable. hi_enable and lo_enable, each gated by the
inverse of scan_mode, enable clk_hi and clk_lo in the one AO222 cell
(u_core_mux) that drives clk_core. A change of the select therefore passes
three register stages on clk_hi before it can stop clk_hi, and five (three
on clk_hi, two on clk_lo) before it can let clk_lo through. Each enable
changes at a falling edge of the clock that it gates, while that clock is
low, so the change makes no edge itself, and the first clk_core edge that it
decides is that clock's next rising edge, half a period later. The race of
the warning needs a register whose clock edge is made, in the same time
step, from the new value of a register of the same edge. No clk_core edge is
made from clock_select in that way, and the core reads pclk registers only
through the crossings of Table 9.

**Scan mode.** scan_mode is a static pin that is 0 in functional use
(interface specification, Section 2), and the mode constraints hold it at 0
in FUNC_HI and FUNC_LO and at 1 in SHIFT. At the scan muxes of clk_core,
clk_ft, clk_link and clk_apb it enters one AND term inverted and the other
true, and it also holds the reset synchronizers' outputs released, so a
change can give a short pulse on these clocks or resets. It changes only on
entry to or exit from test. On entry the shift then loads every scanned
register. On exit the block's state is what the last shift left, so
functional use must begin with the power-up order of the integration notes
(Section 4.2) in any case, and a pulse at the change leaves nothing that this
reset does not already have to clear. This holds only if scan_mode changes
with scan_clk stopped and the four resets low, before the power-up order
releases them. The integration notes require exactly that (Section 3.5).
No run changes scan_mode, so the rule rests on this reasoning alone.

**Declaration order and excluded cell.** The 13 uses are of front_qpn_next
in tsa_qp_unit (two), of notice_cnp_q, cnp_found, held_room, rewind_pending_q
and cnp_any in tsa_reissue (nine), and of free_seen_q and writer_release in
tsa_staging (two).
The excluded cell is the flop with asynchronous set and reset, kept out of
synthesis' own choice because it has no scan twin. The reset synchronizers
instantiate it for their asynchronous assertion, five in tsa_resets and two
for the clock mux, and it stays exactly as instantiated.

13.2 Cell count
---------------

Release 1.0 placed 109,287 standard cells, against the specification's
ceiling of 100,000, where synthesis gave 87,430. Runs route_13a to route_13h
took each kind of added cell back to its cause, judged at placement and
global route and confirmed on the routed design (runs/route_13b.rst,
route_13d.rst, route_13e.rst and route_13h.rst). route_14 (runs/route_14.rst)
adds one fix of the clock entry buffers and is the layout of the record run
on commit f9feeb8. The function, macros, outline, pins, constraints and clock
structure are those of release 1.0, and the RTL is unchanged.

**Register polarity.** The kit's scan flops store the complement of D and
give only QN, so a register whose RTL value is read in its true polarity
needs an inverter behind it, unless the logic that reads it takes the
complement. Synthesis kept the polarity of every register in each build that
was tried. Without the option that keeps polarity the netlist was the same
file byte for byte, and with the register policy that lets registers merge,
the 25,424 scan registers still stored the same polarity in the register
record and the inverters on register outputs went from 11,538 to 11,620. No
synthesis setting stores the complement.

A fold of the synthesized netlist was tried outside the flow. A register
whose output feeds only inverters, and whose data input is driven by a cell
that drives nothing else, can store the complement: the driver becomes its
complement (an inverter is taken out, AND2 becomes NAND2, and so on) and the
inverters behind the register go. Of 25,541 registers, 5,518 feed only
inverters, and 1,131 of these could be folded, for 2,087 cells fewer. Most of
the others are driven by AO32, whose complement exists only in a size that
the flow bars, or by a cell with other loads. The equivalence check against
the RTL passed in 35 s on the netlist as synthesized and gave no answer after
1,122 s on the folded one, since it pairs registers by the polarity that
synthesis recorded; it passed only with that record edited by hand.
Sign-off's register-by-register comparisons do not list complemented
registers among what they follow. The fold is therefore not used, and the
inverters stay, 11,788 in route_14.

**Hold delay cells.** route_12 carried 8,807 hold delay cells and route_14
carries 2,805. Four causes were found and removed.

- The router's hold repair, given a margin of 0 or more, also pads ends that
  already meet hold, up to 0.6% of the area at each call. One ECO pass put
  2,619 cells behind 42 failing ends. The margins now go onto the clocks'
  hold uncertainty, and the repairs aim just under 0 (69 cells for the same
  pass).
- The tree's repair ran before the scan clock branches were balanced, when
  the emulator, APB and feedthrough trees took scan_clk up to 150 ps early,
  and padded crossings that the balancing then cleared.
- The placement estimate read the wire from each macro's clock tap at about
  twice its routed delay (95 against 44 ps), so the macro inputs looked short
  of hold at the tree. They are repaired at global route, whose estimate came
  within 4 ps.
- The flow constraints timed hold at the SE pins, which every mode holds by
  case analysis. Once the repair followed the balancing, this cost only
  about ten cells.

After the ECO passes a trim measures every delay cell in the three modes at
both corners, removes those that all six sessions can spare at 8 ps, and
runs the hold passes again for the few paths that shared two trimmed chains.

The margins follow from measured differences. On release 1.0 the routed
hold of the flow read the same as sign-off's in FUNC_HI and FUNC_LO and
2.8 ps lower in SHIFT, so the ECO passes keep the 5 ps timing margin and
1 ps more (6 ps). The tree and global-route estimates came within 1 ps of
the routed hold on registers without delay cells, so those stages keep
7 ps.

Table 17 gives the cells by the path they serve, from
``scripts/added_cells.py``. The input ports are the largest class that is
left. Their budgets give each input no hold of its own against the mean
clock arrival, and at the fast corner the 5% early and late derates on about
170 ps of clock latency, the 10 ps uncertainty and the flop's hold time leave
25 to 35 ps to cover, which one or two delay cells give. A scan link between
two clock leaves takes one cell where the later leaf would otherwise miss.
The order of the chains across leaves was not changed, so the 535 links
that need a cell keep it.

.. table:: Table 17. Hold delay cells by the path they serve

   ==============================  ========  ========  ===============
   Path                            route_12  route_14  Chains on
                                                       route_14
   ==============================  ========  ========  ===============
   dma_in_data into the first      2,016     974       510
   feedthrough stage
   mac_rx_tdata and tkeep          1,156     576       288
   Other input ports               48        39        38
   Scan links between clock        1,645     535       534
   leaves
   Scan links within a leaf,       16        24        22
   and from scan_in
   Macro pins                      1,085     184       184
   Output ports                    444       0         0
   Functional paths                2,397     473       314
   All                             8,807     2,805     1,890
   ==============================  ========  ========  ===============

**Repair buffers and clones.** Timing-driven placement kept about 7,000
buffers of its own repair passes (4.7% of the cell area), of which the
placement stage's own repair would have needed fewer than half. Placement
now keeps none of them, and its repair aims 10 ps over setup in place of
20 ps, since FUNC_HI ended 45.7 ps over on route_12 and the later stages
repair again. scan_en, which reaches the SE pins of 25,424 scan flops and
1,800 clock gates, became a chain of up to 26 buffer levels when left to the
repair. It now gets a planned tree of two levels, 512 leaf buffers of at most
96 pins and 8 branch buffers, behind which the repairs add 65. The tree
builder copied clock gates to split their loads (1,239 copies on route_12).
Without the copies the trees still meet skew and insertion with the 5 ps
margin, so none is made. The repair buffers left on route_14 sit on register
outputs with many readers (2,613) and on long or heavily loaded logic nets
(2,965), where the repairs buffered for slew, capacitance or setup. The
router's power recovery was tried once on a global-route database and took
its own changes back, as they saved no area. Fanout limits in synthesis were
not tried.

**Port buffers.** Sign-off's electrical check asks for a buffer at every
port that switches, so every port group keeps one buffer a bit: the DMA
feedthrough (513 in, 513 out), the MAC client, the emulator link, APB, scan
and the four resets, 1,012 inputs and 984 outputs in all. mac_clk, the
forwarded clock, is driven from a buffer beside the clock mux instead. On
route_12, 133 inputs had a buffer of placement's own repair as their first
cell, which port buffering then took for the port's buffer, so route_14
counts 133 port buffers more.

**Clock gates.** The 1,800 gates of synthesis are all kept, one for each
enable that synthesis gates, and no copies are made.

**Power.** Table 18 gives sign-off's power by group for release 1.0
(signoff_8 and release_1_0, route_12) and for the record run of route_14
(signoff_9), each on the workload run of the same testbench and at the
signed-off period, from ``make power-groups``. Most of the saving is in
the clock tree, which lost the 1,239 copies of clock gates and 66 of its
buffers. The hold buffers take less than half their former power, and the
registers and macros take the same.

.. table:: Table 18. Power by group, mW

   ==============================  ========  ========
   Group                           route_12  route_14
   ==============================  ========  ========
   Clock tree buffers              11.123    8.883
   Clock gates                     2.015     1.401
   Registers and lockup latches    13.387    13.437
   Macros, with stated power       64.035    64.047
   Hold buffers                    0.530     0.231
   Repair buffers and clones       1.885     2.004
   Port buffers                    1.431     1.248
   Other logic                     2.226     2.412
   All                             96.633    93.663
   ==============================  ========  ========

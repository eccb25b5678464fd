==============================================================
tsa interface specification
==============================================================

The transport speed adapter (tsa) terminates the RoCEv2 reliable-connected
transport of 256 queue pairs between a 200GbE MAC client on the west edge and a
hardware emulator link on the east edge. This document gives what is seen at
the ports and registers, fully enough to verify the block from it. The clocks,
floorplan and budgets are derived in the plan.

1 Conventions
=============

Byte 0 of a bus is bits 7:0. On the MAC buses and in staging lines, byte 0 of a
packet is the first byte of the Ethernet destination address. Header fields are
in network byte order inside the packet, as the protocols define them. A cycle
is a rising edge of the clock named for the port. QPN means the local queue
pair number, 0 to 255. PSN arithmetic is modulo 2^24.

A PSN ``p`` is *ahead of or equal to* a reference ``r`` when
``(p - r) mod 2^24 < 2^23``, and *behind* ``r`` otherwise.

2 Ports
=======

Table 1 lists every port. Budgets are in the plan. Inputs and outputs of one
interface are sampled and driven by registers of that interface's clock.

.. table:: Table 1. Ports

   ======================  ====  =====  =========  ======================================================================
   Port                    Dir   Bits   Clock      Description
   ======================  ====  =====  =========  ======================================================================
   mac_rx_tdata            in    256    clk_core   receive data from the MAC client
   mac_rx_tkeep            in    32     clk_core   byte enables, contiguous from byte 0
   mac_rx_tlast            in    1      clk_core   last beat of a frame
   mac_rx_tuser            in    1      clk_core   frame error, valid with tlast
   mac_rx_tvalid           in    1      clk_core   beat valid
   mac_rx_tready           out   1      clk_core   beat accepted when high with tvalid
   mac_tx_tdata            out   256    clk_core   transmit data to the MAC client
   mac_tx_tkeep            out   32     clk_core   byte enables
   mac_tx_tlast            out   1      clk_core   last beat of a frame
   mac_tx_tvalid           out   1      clk_core   beat valid
   mac_tx_tready           in    1      clk_core   beat taken when high with tvalid
   mac_clk                 out   1                 clk_core forwarded to the MAC client
   dma_in_data             in    512    clk_hi     DMA feedthrough data
   dma_in_valid            in    1      clk_hi     DMA feedthrough valid
   dma_out_data            out   512    clk_hi     dma_in_data two cycles later
   dma_out_valid           out   1      clk_hi     dma_in_valid two cycles later
   emu_rx_data             in    128    clk_emu    flit from the emulator
   emu_rx_valid            in    1      clk_emu    flit valid, one credit spent
   emu_rx_credit           out   1      clk_emu    one credit returned to the emulator
   emu_tx_data             out   128    clk_emu    flit to the emulator
   emu_tx_valid            out   1      clk_emu    flit valid, one credit spent
   emu_tx_credit           in    1      clk_emu    one credit returned to the block
   apb_paddr               in    16     pclk       APB4 address, byte address
   apb_psel                in    1      pclk       APB4 select
   apb_penable             in    1      pclk       APB4 access phase
   apb_pwrite              in    1      pclk       APB4 write
   apb_pwdata              in    32     pclk       APB4 write data
   apb_pstrb               in    4      pclk       APB4 byte strobes
   apb_pprot               in    3      pclk       APB4 protection, ignored
   apb_prdata              out   32     pclk       APB4 read data
   apb_pready              out   1      pclk       APB4 ready
   apb_pslverr             out   1      pclk       APB4 error
   clk_hi                  in    1                 1.0 GHz, port PLL A
   clk_lo                  in    1                 625 MHz, port PLL B
   clk_emu                 in    1                 200 MHz, emulator link
   pclk                    in    1                 100 MHz, APB
   scan_clk                in    1                 100 MHz, scan shift
   rst_core_n              in    1      async      core reset, active low
   rst_ft_n                in    1      async      feedthrough reset, active low
   rst_emu_n               in    1      async      emulator link reset, active low
   presetn                 in    1      async      APB reset, active low
   scan_mode               in    1      static     test mode, 0 in functional use
   scan_en                 in    1      scan_clk   scan shift enable
   scan_in                 in    16     scan_clk   scan chain inputs
   scan_out                out   16     scan_clk   scan chain outputs
   ======================  ====  =====  =========  ======================================================================

clk_core is clk_hi or clk_lo as the CONTROL register selects (Section 7.2).
Every core register, the MAC buses and mac_clk run on it.

3 MAC interface
===============

3.1 Receive
-----------

The MAC client delivers each frame without FCS as AXI4-Stream beats of 32
bytes. tkeep is all ones on every beat but the last, where it is contiguous
from byte 0. tuser on the last beat marks a frame that the MAC found bad.

mac_rx_tready is high in every cycle once the core is out of reset and the QP
table is cleared (Section 8). The block never lowers it in normal operation, so
the MAC sees one beat a cycle. Overload is handled by dropping packets inside
the block and answering with RNR NAKs, never by back-pressure.

The block takes at most one new frame every 3 cycles. The first beat of a frame
must therefore come at least 3 cycles after the first beat of the frame before
it, so a 2-beat frame is followed by at least one idle cycle, while frames of 3
beats or more meet the rule by their length. The block does not check this
spacing. A frame that starts sooner can overwrite the state of an earlier frame
that is still being judged, and the outcome of both frames is then not defined.

A frame is parsed as Ethernet II with at most one 802.1Q tag, then IPv4 without
options (IHL 5) or IPv6 without extension headers, then UDP with destination
port 4791, then the InfiniBand base transport header (BTH) and the extended
headers that its opcode calls for (RETH, AETH, ImmDt). The packet ends at the
IP length. Bytes after it (Ethernet padding of short frames) are ignored.

The last four bytes of the packet are the invariant CRC (ICRC), least
significant byte first, as the Ethernet FCS is carried. It is
checked as the RoCEv2 annex defines it: CRC-32 over eight bytes of ones, then
the IP header, UDP header, BTH, extended headers and payload, with the IP
traffic class or type of service, flow label, TTL or hop limit, IPv4 header
checksum, UDP checksum and the BTH reserved byte taken as ones.

Table 2 lists the supported opcodes (RC transport). Every other opcode is
dropped and counted in RX_DROPPED.

.. table:: Table 2. Received opcodes

   ===========  ==============================  ============  ======================================================================
   Opcode       Packet                          Class         Extra headers
   ===========  ==============================  ============  ======================================================================
   0x00-0x05    SEND first, middle, last, only  request       ImmDt on 0x03, 0x05
   0x06-0x0B    RDMA WRITE first to only        request       RETH on 0x06, 0x0A, 0x0B; ImmDt on 0x09, 0x0B
   0x0C         RDMA READ request               request       RETH
   0x0D-0x10    RDMA READ response              response      AETH on 0x0D, 0x0F, 0x10
   0x11         ACKNOWLEDGE                     response      AETH
   0x81         CNP                             notification  none
   ===========  ==============================  ============  ======================================================================

A received packet is dropped before it reaches the QP unit when any check of
Table 3 fails. The first failing check names the counter.

.. table:: Table 3. Receive checks, in order

   ====================================================  ======================================================================
   Check                                                 Counter
   ====================================================  ======================================================================
   tuser clear on the last beat                          RX_ERRORS
   IPv4 with IHL 5 or IPv6, UDP, destination port 4791   RX_DROPPED
   opcode in Table 2, BTH transport version 0            RX_DROPPED
   destination QP below 256                              RX_DROPPED
   frame at least as long as the IP length implies,      RX_ERRORS
   at most 36 beats, payload at most 1024 bytes
   ICRC correct                                          ICRC_ERRORS
   QP set up (state READY or NAK_SENT)                   RX_DROPPED
   ====================================================  ======================================================================

3.2 Transmit
------------

The block sends ACK, NAK and CNP packets that it builds, and the packets that
the emulator hands it (requests and read responses), with the ICRC appended.
Beats of one frame are sent in consecutive cycles while mac_tx_tready is high;
mac_tx_tvalid stays high and the beat is held while tready is low. tkeep
follows the receive rule. Packets leave whole, never interleaved.
mac_tx_tdata, mac_tx_tkeep and mac_tx_tlast are undefined while mac_tx_tvalid
is low, as AXI4-Stream allows, and their registers have no reset.

An ACK, NAK or CNP is built from the headers of the packet that it answers:
the Ethernet addresses, IP addresses, VLAN tag and UDP source port are those of
that packet, swapped. IPv4 packets get TTL 64, DSCP and ECN 0, identification
0, the don't-fragment bit and a correct header checksum; IPv6 packets get hop
limit 64, traffic class 0 and flow label 0. The UDP source port is the answered
packet's source port and the UDP checksum is 0. The BTH destination QP is the
QP's remote QPN, the P_Key 0xFFFF and the PSN as Table 4 states.

.. table:: Table 4. Packets built by the block

   =========  ======  ==============================  ==================  ======================================================================
   Packet     Opcode  PSN                             AETH syndrome       AETH MSN
   =========  ======  ==============================  ==================  ======================================================================
   ACK        0x11    last accepted PSN (ePSN - 1)    0x1F                MSN
   NAK (PSN)  0x11    ePSN                            0x60                MSN
   RNR NAK    0x11    PSN of the refused request      0x20 + timer code   MSN
   CNP        0x81    0                               none                none
   =========  ======  ==============================  ==================  ======================================================================

The RNR timer code is the low five bits of the TIMEOUT register's RNR field,
sent unchanged. The peer reads it by the InfiniBand table of RNR timer codes,
while the block's own wait after an RNR NAK that it receives is the same field
counted in ticks, so the two differ in scale.
A CNP has 16 bytes of reserved zeros after the BTH, as the annex defines.

4 Queue-pair behaviour
======================

4.1 QP state
------------

Each QP has a 128-bit record. Table 5 gives its fields. The record is written
by a QP set-up (Section 5.3 or 7.4) and read back by the QP_COMMAND read.

.. table:: Table 5. QP record

   ===========  =====  =====================================================================
   Bits         Name   Meaning
   ===========  =====  =====================================================================
   23:0         EPSN   expected PSN of the next request (responder)
   47:24        UPSN   oldest unacknowledged PSN of a sent request (requester)
   71:48        MSN    message sequence number (responder)
   76:72        PEND   requests delivered to the emulator and not yet completed
   79:77        RTRY   retries spent on the oldest unacknowledged request
   82:80        READ   outstanding READ requests received and not yet answered
   84:83        STATE  0 FREE, 1 READY, 2 NAK_SENT, 3 ERROR
   90:85        DLN    retry deadline, in time-base ticks modulo 64
   96:91        HEAD   first transmit page of the oldest unacknowledged packet
   102:97       TAIL   first transmit page of the newest unacknowledged packet
   126:103      RQPN   remote QPN
   127          CHN    transmit chain not empty
   ===========  =====  =====================================================================

The block processes at most one event a cycle on the QP table. Events on one
QP take effect in the order in which the block sees them: a receive verdict in
cycle n and a completion notice in cycle n+1 on the same QP both apply, the
second to the state that the first left, with no lost update.

4.2 Requests received (responder)
---------------------------------

A request on a QP in READY or NAK_SENT is judged against EPSN:

* PSN equal to EPSN: the request is *in sequence*. It is accepted when the
  receive half had room for it at its first beat and PEND is below 31.
  Otherwise, and for a READ also when READ is 7 or the outstanding-read
  table holds 128 entries, it is refused with an RNR NAK, EPSN is unchanged, and the packet is
  not delivered. An accepted request advances EPSN by one, or for a READ by the
  number of response packets, ``max(1, ceil(DMA length / 1024))``. MSN advances
  by one on the last or only packet of a SEND or WRITE and on a READ. PEND
  advances by one. STATE becomes READY. The request is delivered to the
  emulator.
* PSN ahead of EPSN: a sequence error. In READY a NAK (PSN) is sent and STATE
  becomes NAK_SENT. In NAK_SENT the packet is dropped silently. Nothing is
  delivered.
* PSN behind EPSN: a duplicate. A duplicate SEND or WRITE is answered with an
  ACK of EPSN - 1 and not delivered. A duplicate READ is delivered again, with
  the duplicate flag set, and not acknowledged. It raises READ and PEND as a
  new READ does, and takes an outstanding-read entry. It is dropped silently
  when the receive half had no room for it, PEND is 31, READ is 7, the
  outstanding-read table is full or fewer than two response entries are left
  (see below).

An ACK is due for an accepted SEND or WRITE packet when its AckReq bit is set
or when it is the last or only packet of its message. A READ is answered by its
read responses, which the emulator builds. The block may coalesce due ACKs of
one QP: an ACK that is still queued is replaced by a newer one of the same
QP. Every due ACK is therefore covered by an ACK with an equal or
later PSN, unless it was held and then discarded as stated below.

Responses on one QP leave in PSN order. While READ is not zero, every ACK,
NAK (PSN) and RNR NAK of that QP is held, a newer one replacing a held one,
and the held response is sent after the last or only read response that
brings READ to zero. READ is lowered, and a held response released, when the
last beat of a READ's last or only response has been read for sending, not
when the emulator hands the response over and not when mac_tx takes that
beat. With mac_tx_tready low the released response can therefore be queued
while the READ response is still on mac_tx. It cannot leave first, because
packets leave whole and in the order in which they were read for sending, so
the peer sees the READ response's last beat before the released response and
responses on one QP still leave in PSN order. This moment differs from the
one at which a request counts as sent (Section 4.4), which sets a deadline. A
READ response has no deadline, so the earlier moment changes nothing that a
peer can see. A set-up or tear-down of the QP
(Sections 5.2 and 7.4) and its change to ERROR at retry exhaustion
(Section 4.3) discard its held response, which is then never sent, because no
READ response can release it any more.

An accepted request whose IP ECN field is CE causes a CNP to its sender. CNPs
of one QP that are still queued are coalesced into one.

Responses wait for the MAC in a queue of eight entries, each of which keeps
the addresses of the packet that it answers. A new ACK, NAK (PSN) or RNR NAK
replaces the newest queued ACK, NAK or RNR NAK of its QP when that one is of
the same kind and has not started, and otherwise takes an entry of its own. A
held response replaces the held response of its QP whatever its kind, so a QP
has at most one held entry. A CNP replaces a queued CNP of its QP that has not
started. The queue sends the oldest entry that is not held and whose QP has no
older ACK, NAK or RNR NAK waiting, and a replacing response keeps the place of
the one that it replaces. This keeps the responses of one QP in PSN order.
CNPs are not ordered against the other responses of their QP, and the order
between QPs is not specified. An entry starts when its packet begins to be
built and is freed when the packet's last beat is built, so with
mac_tx_tready low up to three responses can wait beyond the queue in the
transmit path.

A request needs up to two entries, one for its response and one for its CNP.
Its verdict counts as taken the entries that earlier verdicts have claimed but
not yet filled, which are at most two (the response decided in the cycle before
and a CNP still waiting for its entry). A request is dropped silently when
fewer than two entries are then left, because mac_tx_tready has been low or
many QPs are owed a response. It is counted in RX_DROPPED, as if the fabric had
lost it, and its requester recovers it at its retry timeout. By the same count,
a sequence error that finds fewer than two entries left sends no NAK (PSN) and
leaves STATE unchanged, and a duplicate SEND or WRITE gets no ACK. Neither is
counted.

A CNP takes its entry in the first cycle in which no other response is queued.
It is dropped when it finds no free entry, and also when a later request on
another QP claims a CNP in a cycle in which it also queues a response, because
the block keeps one waiting CNP. That can happen only when verdicts that waited
for a QP fill are applied in consecutive cycles.

Held responses take entries of the same queue. With held responses on seven
QPs one entry is left, so every request on every QP is dropped until one of
those QPs has its last READ answered. A held entry is freed only as fast as the
emulator hands over READ responses, which can take longer than the requesters'
retries. READ responses have transmit pages of their own (Section 5.1), so a
READ response never waits in the emulator's FIFO behind requests that hold the
pages. Two blocks that send requests to each other therefore cannot wait for
each other through the transmit pages, as long as both emulators keep to their
page credits.

4.3 Responses received (requester)
----------------------------------

Packets that the emulator sends as requests form, for each QP, a chain in PSN
order whose head is the oldest unacknowledged packet. A received response with
PSN ``p`` on a QP that has a chain acts as follows:

* ACK (syndrome 0b000xxxxx): every chain packet with a PSN behind or equal to
  ``p`` is acknowledged and freed. UPSN becomes ``p + 1``, RTRY 0, and the
  deadline is restarted if the chain is not empty. An ACKED notice
  (Section 5.2) carries the PSN of the last packet that the ACK freed to the
  emulator, and an ACK that frees nothing sends none. Because an ACK covers every
  earlier PSN, an ACKED notice of a QP that has not yet been sent may be
  replaced by a newer one. An ACK whose ``p`` is behind UPSN is stale and
  ignored.
* NAK (PSN) (syndrome 0x60): packets behind ``p`` are freed, and the chain is
  sent again from ``p`` in order (go-back-N). RTRY advances.
* RNR NAK (syndrome 0b001xxxxx): packets behind ``p`` are freed, and the chain
  is sent again from ``p`` once the RNR delay has passed. RTRY is not charged.
  A NAK (PSN) during the RNR wait ends the wait. It sends the chain again at
  once and advances RTRY as above, and the next replay comes at the retry
  deadline. A NAK or RNR NAK whose ``p`` is behind UPSN is stale and ignored.
* Any other syndrome (NAK codes 0x61 to 0x63 and the reserved classes): the
  response is ignored and not counted, and the chain is sent again at its
  deadline.
* READ response: taken only in order, when its PSN equals UPSN, or equals the
  first PSN of the oldest unanswered READ when only SEND and WRITE packets
  precede that READ in the chain. A taken response is delivered to the
  emulator, frees the SEND and WRITE packets ahead of its READ, sets UPSN to
  ``p + 1`` and RTRY to 0. The READ itself is freed by its last or only
  response. Any other READ response is dropped, and a retry sends the whole
  READ again. A READ response that finds the receive half full has no effect
  on the QP, as if the fabric had lost it.

The walk of an ACK, NAK (PSN) or RNR NAK stops at a READ whose responses have
not all been taken, and the chain is then sent again from that READ with RTRY
advanced. RTRY advances on a NAK (PSN), on such a re-send and on a timeout
alike, and the chain is freed when RTRY would reach 7 by any of them.

Received ACKs, NAKs (PSN) and RNR NAKs, and the READ responses that free chain
packets, wait in four places until the QP table applies them. An ACK is merged
into the newest waiting event of its QP when that one is an ACK too. Any other
ACK, NAK or RNR NAK that finds the four places taken is dropped and counted in
RX_DROPPED, and a READ response that needs a place then is not taken, as if
the fabric had lost it.

A place is freed when the QP table applies its event, and the table applies
the next event only once the chain walk of the one before has ended. A burst
of responses right behind an ACK that frees a long chain can therefore find
the places taken. A dropped ACK has no effect on its QP. The requests that it
covered stay in the chain until a later ACK covers them, or until the
deadline passes and the chain is sent again from its head with RTRY
advanced, as after a loss in the fabric. A dropped NAK or RNR NAK is
recovered in the same way.

A received CNP produces a CNP_RECEIVED notice, and a CNP_RECEIVED notice of a
QP that has not yet been sent may stand for later ones of the same QP. The
deadline of a QP with a chain is set to the retry delay from now whenever one
of its requests leaves the block (first send or replay) and whenever an ACK
frees part of the chain, so that time spent waiting behind mac_tx_tready or
other packets is not charged. When the deadline passes, the chain is sent again
from its head and RTRY advances. When RTRY would reach 7, the chain is freed
instead, STATE becomes ERROR and an ERROR notice is sent. Packets of the chain
that wait to be sent are then never sent, including a request already read for
sending whose first beat has not reached mac_tx, and the same holds when a
set-up or tear-down frees the chain. A QP in ERROR drops every packet until it is
set up again. On one QP, requests leave in PSN order: a replay never lets a
later packet overtake an earlier one.

The block sets the BTH AckReq bit of a request that it sends when the request's
PSN is four or more ahead of UPSN as the packet joins its chain after its END
flit, a bit that its replays keep, or when 48 or more of the 64 transmit pages
are in use as it is read for sending. With mac_tx_tready low that read can
come long before the packet's first beat. The bit is set because many
requesters ask for an ACK only at the end of a message.

4.4 Deadlines
-------------

A time base counts ticks of TIMEBASE core cycles, using the value for the
selected clock, so that ticks have the same length in both modes. A deadline
set during tick ``t`` with a delay of ``d`` ticks expires at tick ``t + d``, or
at ``t + d - 1`` when it is set in the first cycle of tick ``t``. An expired
deadline stays expired until the QP is acted on or the deadline is set again,
however late that comes.

A sweep visits the QPs in turn, one every two core cycles, and finds the
expired deadlines. A round of all 256 QPs takes 512 core cycles while the record
port serves nothing else. Each cycle in which the port serves a fill or a
write-back ahead of the sweep lengthens the round by a cycle, and so does each
cycle in which a found deadline waits to be taken by the QP table. The table
holds back a found deadline while a chain walk runs, while an ERROR notice
waits to follow an ACKED one, and while three or more notices wait for the
emulator link. A deadline is found within one round after the later of the
tick at which it expires and the end of such a wait, and the QP is acted on a
few cycles later. The notices wait for as long as the emulator withholds its
credits (Section 5.1), and no deadline is acted on meanwhile. Every deadline
that expired during the wait is then acted on within one round after the
notices have left, each one's chain walk adding to the round.

A request leaves the block when mac_tx takes its last beat. While the oldest
packet of a chain waits to be sent, an expiry of its deadline starts no replay
and sets the deadline again. A deadline that an ACK restarts runs even when the
chain's remaining packets have not left yet. The oldest of them then waits to
be sent, so the rule above keeps the wait from being charged.

5 Emulator link
===============

5.1 Flits and credits
---------------------

Both directions carry 128-bit flits, one a cycle of clk_emu while the sender
holds a credit. Each flit spends one credit. Each cycle in which the receiver
raises its credit output returns one credit. Each receiving FIFO holds 64
flits. After rst_emu_n each receiver returns one credit for each free entry of
its FIFO, 64 when it is empty, one a cycle, and each sender starts with none.
Only rst_emu_n restarts the credits. emu_tx_data is undefined in a cycle in
which emu_tx_valid is low. The emulator must return credits on emu_tx_credit
without waiting for its own flits to be sent, because a GRANT flit can stand
behind deliveries.

Packets from the emulator also need transmit pages (Section 6), which the
block grants in two classes. A packet is of the response class when the opcode
of its PACKET flit is a READ response opcode (0x0D to 0x10), and of the
request class otherwise, invalid opcodes included. A packet of LENGTH ``L``
counts ``min(5, max(1, ceil(L / 256)))`` pages in every count below, also when
it is later discarded. The request class has a pool of 54 pages and the
response class a pool of 10, which is two of the longest READ responses, so
that requests can never take the pages that a READ response needs.

For each class the block keeps two counts. The held count is the number of
pages taken by packets of the class and not yet returned to the free list. It
rises by a packet's pages when its PACKET flit is taken and falls by one as
each page is returned. The granted count is the number of pages granted and
not yet used, and a PACKET flit of ``p`` pages lowers it by ``p``, or to zero
when it is smaller. The grantable count is the pool less the held and granted
counts, or zero when that is negative.

The block is either running or waiting. While running, it sends a GRANT flit
whenever either grantable count is not zero, carrying both grantable counts,
and adds them to the granted counts. One GRANT flit carries every page that
has become grantable since the last one. While waiting, it sends no GRANT.

Grants are numbered by epochs. The emulator keeps an 8-bit epoch counter and
begins a new epoch, by incrementing it, each time it sets its page credits to
zero. A RESUME flit carries the number of an epoch (Table 6), and RESUME(E)
below is the RESUME of epoch E. The block stores the number of the last RESUME
that it read and copies it into every GRANT flit, so that each GRANT names the
epoch whose RESUME started the grants that it belongs to. The emulator adds
only the GRANT flits of its present epoch.

The emulator must keep these rules:

1. It keeps a request and a response page credit count. Both are zero after
   its link reset.
2. It sets both counts to zero and increments its epoch counter after each
   link reset and after each ERROR flit of code 3 that it receives. It may do
   so at other times as well.
3. After setting its counts to zero it sends a RESUME flit that carries its
   present epoch, between two messages and before any further PACKET flit.
   When it begins a second epoch before that RESUME is sent, one RESUME with
   the newer number covers both. A RESUME lost to a reset is replaced by the
   RESUME of the epoch that the reset begins.
4. It sends at most one RESUME flit for each epoch.
5. On a GRANT flit whose epoch equals its present epoch it adds the request
   and response pages to its counts. Every other GRANT flit is dropped.
6. It sends the PACKET flit of a packet of ``p`` pages only when the count of
   the packet's class is at least ``p``, and subtracts ``p`` then.
7. The counter wraps from 255 to 0. Fewer than 256 epochs must begin between
   the block writing a GRANT flit and the emulator reading it.

A granted packet therefore finds its pages free when it reaches the head of
the FIFO. With nothing held and nothing in flight, the emulator's counts are
exactly 54 and 10 in its present epoch.

When the block reads a RESUME flit in either state, it clears both granted
counts, stores the RESUME's epoch and starts running, so that it grants the
pool less the held count again under that epoch. A RESUME read while
rst_core_n holds the core side is dropped with every other flit. The rule is
safe because the emulator sends RESUME(E) only after setting its counts to
zero, and every packet that it handed under an older epoch precedes RESUME(E)
in the FIFO. When the block reads RESUME(E) it has therefore counted the
pages of those packets as held. Every GRANT written before that read carries
an older epoch and is dropped by the emulator.

rst_core_n clears the held and granted counts and leaves the block waiting.
The ERROR flit of code 3 that follows begins a new epoch at the emulator, and
its RESUME restarts the grants. rst_emu_n leaves the block waiting and keeps
both counts, so that whole messages kept in the FIFO still use their grants
when they are read. A GRANT flit that has not been sent at rst_emu_n is lost
(Table 9), and the RESUME that follows makes both ends agree again. The same
holds for a packet that the reset dropped, whose pages were subtracted at the
emulator only. When both resets are asserted together, both FIFOs are emptied
and the block keeps no count. The emulator begins one epoch for the link reset
and another when it receives the ERROR flit of code 3. The block may read the
RESUME of the first and grant the whole pool under it, and these GRANT flits
are dropped because the emulator has moved on. The RESUME of the second then
clears the granted counts again. After power-up the first GRANT after the
RESUME grants 54 and 10. Without a RESUME the block never grants. COMPLETION
and QP_SETUP flits need no pages.

A PACKET flit sent without a grant is still taken once the free list holds its
pages (Section 6). It then raises the held count beyond what was granted and
lowers later grants. Packets handed before the emulator learned of a core
reset are taken in this way and then discarded, because every QP is FREE.

5.2 Flit format
---------------

Every message starts with a control flit whose bits 127:124 give its type.
A PACKET flit is followed by ``ceil(LENGTH / 16)`` data flits and one END flit.
Data flits hold the packet's bytes in order, sixteen a flit, byte 0 of the flit
in bits 7:0, with the last data flit padded with zeros. Table 6 gives the control
flits. Unnamed bits are zero.

.. table:: Table 6. Control flits

   ======  ================  ===============  ======================================================================
   Type    Name              Direction        Fields
   ======  ================  ===============  ======================================================================
   0x1     PACKET            both             23:0 QPN, 39:24 LENGTH in bytes,
                                              63:40 PSN, 71:64 opcode, 72 duplicate
   0x2     END               both             0 abort
   0x3     COMPLETION        to block         23:0 QPN, 39:24 count of consumed deliveries
   0x4     QP_SETUP          to block         23:0 QPN, 47:24 remote QPN, 71:48 EPSN,
                                              95:72 UPSN, 96 enable
   0x5     ACKED             to emulator      23:0 QPN, 47:24 acknowledged PSN
   0x6     ERROR             to emulator      23:0 QPN, 31:24 code (1 retries, 2 no QP, 3 core reset)
   0x7     CNP_RECEIVED      to emulator      23:0 QPN
   0x8     GRANT             to emulator      6:0 request pages granted, 14:8 response pages granted
                                              (either may be 0, not both), 23:16 epoch
   0x9     RESUME            to block         7:0 epoch
   ======  ================  ===============  ======================================================================

A GRANT flit is sent between two messages, never inside a delivery. While
deliveries or notices wait, GRANT flits and the other messages take turns, so
a GRANT waits for at most one message and does not hold the others back.

A packet exchanged on the link is whole from the Ethernet header to the end of
its payload and has no ICRC. The block delivers to the emulator, in order of
arrival at the MAC, every accepted request, every duplicate READ and every read
response that passed the checks. The PACKET flit carries the packet's QPN, PSN
and opcode, and LENGTH is the IP length plus the Ethernet header, less the ICRC.

The emulator hands the block requests and read responses in the same form. The
PACKET flit's QPN names the local QP, and its PSN and opcode must equal the
packet's BTH. Packets from the emulator carry at most one VLAN tag, and IPv4
without options or IPv6 without extension headers, because the block sets
AckReq and computes the ICRC at the offsets of these headers. A packet whose
END flit has the abort bit set is discarded. Requests on one QP must be handed
in PSN order. A packet handed for a QP that
is not READY or NAK_SENT is discarded, and an ERROR notice with code 2 is
returned. It is not counted in RX_DROPPED. READ responses must be handed in the
order in which their READs were delivered, over all QPs, because each is
matched against the oldest READ delivered and not yet answered. A READ response
whose QP or PSN does not fall in that READ is discarded and counted in
RX_DROPPED, and the READ stays outstanding.

A set-up or tear-down of a QP, and its change to ERROR at retry exhaustion,
cancel the READs of that QP that are still outstanding. A cancelled READ leaves
the outstanding-read table without a response by the time it would be the
oldest entry, so READ responses of other QPs are matched as before, and a READ
delivered after the set-up is answered normally. Until it leaves, a cancelled
READ holds its entry and counts toward the 128. The record's READ field is not
defined after a tear-down or the change to ERROR, and a set-up clears it. The
emulator must not hand a response to a cancelled READ. A response that it hands
all the same is matched against the oldest READ that is not cancelled, like any
other, so it is discarded and counted in RX_DROPPED unless its QP and PSN fall
in that READ.

A COMPLETION lowers PEND of its QP by the count. It counts request
deliveries only, duplicate READs included and READ responses never, and it is
ignored on a QP in FREE or ERROR. A QP_SETUP with enable 1 writes
EPSN, UPSN and RQPN, clears MSN, PEND, RTRY, READ and the deadline, frees the
QP's chain and sets STATE to READY. With enable 0 it frees the chain and sets
STATE to FREE, and the other fields keep their values. A COMPLETION whose
count exceeds PEND sets PEND to 0.

6 Staging
=========

The receive half holds 512 lines of 32 bytes in arrival order. Every frame,
responses and frames that fail a check included, is written when it finds room
and skipped at delivery when it is not to be delivered. A packet takes one line
for its record (QPN, PSN, opcode, LENGTH, verdict and the number of beat lines
written, once the verdict is known) and one line for each beat written, and
there is no other limit on the number of packets waiting for delivery. Lines
are freed in arrival order, those of a packet by the number of beat lines
written, whatever its LENGTH, once it has been skipped or its END flit has been
sent on the link. A packet is written from its first beat when 37 lines are
free, enough for the longest packet. When fewer than 37 lines are free at a
first beat, the packet is not written. It is then still checked and its QP
state still acts on it (ACKs, NAKs and CNPs need no lines), but a request is
refused with an RNR NAK and a read response is lost, so the READ is sent again
at its deadline. A frame that runs past 36 beats is written no further, fails
the length check, and its remaining beats are discarded up to tlast. A packet
that fails a check is skipped and its lines are freed in order, so packets
after it are not disturbed.

The transmit half holds 64 pages of 256 bytes. A packet from the emulator takes
the pages that Section 5.1 counts from a free list, the first at its PACKET
flit and each further one as its data arrive. A PACKET flit is taken from the
FIFO when the free list holds all of the packet's pages and the send queue has
room. A packet that the emulator sends with a grant never waits for pages
inside the FIFO. A request stays until it is acknowledged, and a read response
is freed once sent. A packet selected for sending keeps its pages until its last
beat has been read, even when it is acknowledged meanwhile.

7 Registers
===========

7.1 Access
----------

The APB completer answers every access to an address in Table 7. An access to
another address, or a write to a read-only register, completes with PSLVERR
and changes nothing. Registers marked core live in the core clock domain and
are reached through a request and acknowledge handshake, which adds wait
states. While the core is in reset an access to a core register completes with
PSLVERR. Writes honour PSTRB.

.. table:: Table 7. Register map

   =======  ===============  ================  ======  ======================================================================
   Offset   Name             Access            Domain  Fields
   =======  ===============  ================  ======  ======================================================================
   0x000    ID               RO                pclk    0x7354_0100
   0x004    CONTROL          RW                pclk    0 CLOCK_SELECT (0 clk_hi, 1 clk_lo)
   0x008    STATUS           RO                pclk    0 CLOCK_ACTIVE (1 clk_lo), 1 SWITCHING, 2 CORE_RESET, 3 LINK_RESET.
                                                       CORE_RESET is 1 from the second rising edge of pclk after rst_core_n
                                                       falls until the second after edge 1 of clk_core (Section 8).
                                                       LINK_RESET follows rst_emu_n and clk_emu in the same way.
   0x00C    TIMEBASE         RW                core    15:0 cycles a tick on clk_hi (reset 1000), 31:16 on clk_lo (reset 625).
                                                       A field written below 32, after PSTRB is applied, is held at 32.
   0x010    TIMEOUT          RW                core    5:0 retry delay in ticks (reset 16), 13:8 RNR delay in ticks (reset 4).
                                                       A field written above 31 is held at 31.
   0x020    RX_PACKETS       RO, write clears  core    frames received
   0x024    RX_DROPPED       RO, write clears  core    frames dropped by Table 3, requests dropped for want of response
                                                       entries (Section 4.2), received ACKs and NAKs dropped for want of
                                                       a waiting place (Section 4.3), and READ responses from the
                                                       emulator that answer no outstanding READ (Section 5.2)
   0x028    RX_ERRORS        RO, write clears  core    frames with tuser or a length fault
   0x02C    ICRC_ERRORS      RO, write clears  core    ICRC faults
   0x030    SEQ_NAKS         RO, write clears  core    NAK (PSN) sent
   0x034    RNR_NAKS         RO, write clears  core    RNR NAKs sent
   0x038    ACKS_SENT        RO, write clears  core    ACKs sent
   0x03C    CNPS_SENT        RO, write clears  core    CNPs sent
   0x040    TX_PACKETS       RO, write clears  core    emulator packets sent, replays included
   0x044    RETRIES          RO, write clears  core    chains sent again
   0x048    CNPS_RECEIVED    RO, write clears  core    CNPs received
   0x04C    RETRY_FAILURES   RO, write clears  core    chains freed at retry exhaustion
   0x080    QP_INDEX         RW                pclk    7:0 QPN
   0x084    QP_DATA0         RW                pclk    record bits 31:0
   0x088    QP_DATA1         RW                pclk    record bits 63:32
   0x08C    QP_DATA2         RW                pclk    record bits 95:64
   0x090    QP_DATA3         RW                pclk    record bits 127:96
   0x094    QP_COMMAND       WO                core    1 set up from QP_DATA, 2 read into QP_DATA, 3 tear down
   =======  ===============  ================  ======  ======================================================================

Counters are 32 bits and wrap. Any write clears a counter, whatever PSTRB
holds, without PSLVERR. A read of QP_COMMAND returns 0. QP_COMMAND decodes
bits 1:0 only and 0 does nothing, so a stray write of 7 tears the QP down.
Bits outside the fields read as 0 and ignore writes.

7.2 Clock switch
----------------

CONTROL.CLOCK_SELECT chooses the core clock. The glitch-free mux stops the old
clock low before the new one starts, so no pulse at the clk_core root is
narrower than half a period of the faster source in use, and a switch ends
within 8 clk_lo cycles (12.8 ns) of the select's change at the mux.
STATUS.CLOCK_ACTIVE follows within four pclk cycles after that, and
STATUS.SWITCHING is high in between. During a switch clk_core and mac_clk have
no edge, so no beat is lost on the MAC interface.

7.3 Register writes to a QP in use
----------------------------------

A QP_COMMAND set up from the APB and a QP_SETUP flit use the same path into
the QP table, one event a cycle, in order of arrival at the table. A set-up of
a QP while its packets are in flight applies between two events on that QP: a
packet judged before it sees the old record, one judged after it the new one.

7.4 QP commands
---------------

A set-up (1) takes the record's EPSN, UPSN and RQPN from QP_DATA and acts as a
QP_SETUP flit with enable 1. A read (2) copies the record into QP_DATA0 to
QP_DATA3. A tear-down (3) acts as a QP_SETUP flit with enable 0. The command's
access completes when the QP table has taken it.

8 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its clock. Table 8 gives the first cycle in which each port
accepts a transfer after its reset, counted in its clock from the first rising
edge at which the synchronizer samples the reset high (edge 0).

.. table:: Table 8. First transfer after each reset

   ===========  ======================================================================
   Reset        First transfer
   ===========  ======================================================================
   rst_core_n   mac_rx_tready is first high at edge 260, after the 256-cycle
                QP table clear; a beat offered then is accepted. mac_tx_tvalid
                is low until then. An APB access to a core register at or after
                edge 3 is served.
   rst_emu_n    emu_rx_credit returns the first of its credits at edge 3; the
                emulator may send a flit in the cycle after each credit.
                Credits on emu_tx_credit are counted from edge 2, and a credit
                before edge 2 is lost.
   rst_ft_n     dma_in_valid sampled at edge 2 and later is passed on.
   presetn      an APB transfer whose setup phase is at edge 2 or later is
                served.
   ===========  ======================================================================

Table 9 gives what each reset does alone.

.. table:: Table 9. Effect of each reset alone

   ===========  ======================================================================
   Reset        Effect
   ===========  ======================================================================
   rst_core_n   Every core unit returns to idle. All 256 QP records are cleared to
                zero, STATE FREE, before any packet or set-up is taken, so a QP
                must be set up again. The staging halves are emptied. TIMEBASE,
                TIMEOUT and the counters return to their reset values.
                mac_rx_tready and mac_tx_tvalid are low from the assertion on,
                also at power-up while clk_core does not yet run. The bridge
                FIFOs, credits and emulator side are not reset. While the reset
                is asserted the core side reads and drops every flit from the
                emulator, and after it the rest of a message that the reset cut,
                finding the end of each message from its LENGTH. The credits of
                these flits return as usual. A delivery to the emulator cut short by the
                reset is completed with zero data flits to its LENGTH and an END
                flit with abort set. Then an ERROR flit with QPN 0 and code 3 is
                sent before any other flit, at power-up too, so that the
                emulator knows that every QP must be set up again. Deliveries
                already whole in the bridge FIFO are still sent. Requests
                already acknowledged but not yet delivered are lost with the
                receive half. The held and granted page counts are cleared and
                no GRANT is sent until a RESUME is read after the reset. Each
                GRANT then carries that RESUME's epoch (Section 5.1).
   rst_emu_n    The credits and the emulator side restart. From the emulator,
                whole messages in the FIFO are kept and a partly written one is
                dropped; if the core side had begun to read that partly written
                message, it is ended for the core side with an aborted END. The
                block then returns a credit for each free entry. Toward the
                emulator the FIFO is emptied. A flit counts as sent on the link
                when a rising edge of clk_emu takes it with emu_tx_valid high
                while rst_emu_n is high. The block counts the END flits of
                deliveries sent in this way, keeps the count through rst_emu_n
                and reads it only after the release. Every delivery written since
                the last rst_core_n whose END flit was not counted is then sent
                again whole from the receive half, in order. Deliveries written
                before the last rst_core_n are not sent again, since their lines
                were emptied with the receive half. The ACKED, ERROR,
                CNP_RECEIVED and GRANT flits in the FIFO are lost and not sent
                again, except an ERROR flit of code 3, which is sent again. The
                core side stops writing into the FIFO by the third rising edge
                of clk_core after rst_emu_n falls, and what it writes in those
                edges is discarded. It writes nothing more until the emulator
                side has settled after the release, and that side then starts
                reading at the last write, so a flit written before the reset is
                never sent after it. The held and granted page counts and the
                epoch are kept, and no GRANT is written until a RESUME is read
                (Section 5.1). The emulator must count a flit as sent by the
                same rule, and both ends agree only when rst_emu_n falls at
                both in the same clk_emu cycle
                (integration notes, Section 4.4). Otherwise a delivery, or a
                message from the emulator, that is on the link at that edge can
                be lost or taken twice. rst_core_n and rst_emu_n asserted
                together empty both FIFOs and clear the count, so both must be
                asserted together at power-up while the clocks run.
   rst_ft_n     Both valid stages clear and dma_out_valid is low. Data registers
                have no reset.
   presetn      Registers in the pclk domain return to their reset values, and the
                clock mux returns to clk_hi. clk_core and mac_clk stop low at the
                first falling edge of clk_hi after presetn falls when clk_hi
                drives them, or at the second falling edge of clk_lo when clk_lo
                does, so within two clk_lo cycles (3.2 ns). Up to one more clk_hi
                pulse or two more clk_lo pulses pass, all of full width, and none
                while presetn stays low. Core state is kept and no beat is lost.
                At power-up the mux enables start unknown, so in the same time
                after the clocks start both sources can pass together, with low
                pulses narrower than half a period. The MAC client must be in
                reset until then. presetn must be low for at least 20 ns.
   ===========  ======================================================================

No port accepts a transfer while the logic behind it is in reset.

9 Feedthrough
=============

dma_out_data and dma_out_valid equal dma_in_data and dma_in_valid of two clk_hi
cycles earlier, in both functional modes, whatever the core clock.

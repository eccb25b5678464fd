==============================================================
tsa verification
==============================================================

1 Testbench
===========

The block is verified at its ports by one self-checking testbench, ``tsa_tb``
in tb/tsa_tb.sv, with its packet, CRC and flit library in tb/tsa_tb_pkg.sv. The
design stands once as ``dut`` with its default parameters (QP_CACHE_ENTRIES 8).
The testbench drives and judges the ports only and writes no files, so the
same runs apply to the synthesized and routed netlists. The QP record
macros' model checks their access rule in every run, and the synchronizer
wrappers are checked in a unit testbench of their own (Section 17).

Expected results come from a Python reference model of the interface
specification (model/tsa_model.py). The case generator (scripts/gen_cases.py) drives the
model through each scenario and writes one program per run into tests/cases/,
as hex words that the testbench reads with ``$readmemh``. A program holds the
frames for the MAC receive port, the messages that the emulator hands the
block, register accesses, waits, phases, and the expected results attached to
each input: delivery flits, ACK, NAK, RNR NAK and CNP frames byte by byte,
notices, and the frames that the block must send for the emulator's packets.
The files in tests/cases/ are generated and are not edited by hand.

Every clock runs at its specified period in every run. The testbench takes
``+period_ns`` for clk_hi and uses 1.600 ns, 5.000 ns, 10.00 ns and 10.00 ns
for clk_lo, clk_emu, pclk and scan_clk. clk_lo, clk_emu and pclk (with
scan_clk) start after a delay drawn between 0 and one period from
``+phase_seed``, which by default is a hash of the run's name, so that each
run meets the crossings at another phase and repeats exactly. The run prints
its seed and the three delays in its first line. scan_mode, scan_en and
scan_in are 0. scan_clk runs in antiphase with pclk, so that a scan mux that passed it while
scan_mode is 0 would leave its domain without clock edges.
Each interface is driven at the falling edge of its clock and sampled 1 ps
later, so that a transfer is known before the rising edge that takes it and no
race with the design's registers arises. The MAC interface runs on mac_clk.
All resets are held for 40 ns at the start, with every clock running, so that
rst_core_n and rst_emu_n together empty both bridge FIFOs. The emulator link
is judged and its credits are counted from the release of rst_emu_n, so the
ERROR notice with QPN 0 and code 3 that follows the power-up core reset must
arrive before any other flit, and its credit is returned. The other outputs
are judged once mac_rx_tready has risen.

Besides the program, the testbench holds two models of its own. The fabric
peer answers the requests that the block sends, as a reliable-connected
responder. It ACKs on AckReq or on the last packet of a message, sends one
NAK (PSN) on a sequence error, ACKs duplicate SENDs and WRITEs, and answers
every READ, new or repeated, with read responses. Per QP it can drop one
request, lose one ACK, stay silent, ACK only on AckReq, answer one READ while
the block's receive half is known to be full (no delivery of that answer is
then expected), refuse one request with an RNR NAK, or leave out one response
of a READ's answer. The block must drop the responses after a left-out one,
and of the next answer to that READ it must deliver only those it had not
taken. The peer's frames go onto the MAC ahead of program frames that are
still waiting, so that a long burst does not hold its answers back past the
block's retry deadlines. The emulator returns a credit for every flit that it takes, sends a
COMPLETION for every request delivery it is given (duplicate READs included,
read responses never), and can withhold credits or completions on command or
send COMPLETION flits of its own. It can also return a set number of credits
and then stop. A flit from the block counts as taken only when the clk_emu
edge that takes it finds rst_emu_n high. After a link reset the emulator
returns its first credit at edge 2, or at edge 1 where a case asks for it.

The emulator also keeps the two page-credit counts of the transmit page
grants (interface specification, Section 5), one for the request class and
one for the response class (READ responses). Both are zero after a link
reset, and a GRANT flit adds its two counts when it carries the emulator's
present grant epoch. A packet is started only when the count of its class
holds its pages, min(5, max(1, ceil(LENGTH / 256))), and the pages are taken
from the count at its PACKET flit. A request that waits for pages holds back
the requests and control messages behind it, but READ responses and
COMPLETION flits pass it.

The emulator numbers its grant epochs with an 8-bit counter. After each link
reset, on each ERROR notice of code 3, and between messages where a case asks
for it, the emulator sets both counts to zero, increments the epoch and sends
a RESUME that carries the new epoch in bits 7:0 ahead of any further PACKET
flit. Power-up counts as a link reset and a core reset, so the emulator
starts at epoch 1 and sends RESUMEs of epochs 1 and 2. A GRANT whose epoch
(bits 23:16) is not the present one is dropped, and the number dropped is
printed at the end of every run. By default each epoch gets its own RESUME. A
case can instead have the epochs that wait together covered by one RESUME of
the newest, and can set a least spacing in clk_emu cycles between two
RESUMEs, during which the emulator starts nothing else. A RESUME that a link
reset finds not yet sent is replaced by the RESUME of the link reset's own
epoch. A packet not yet begun when the ERROR notice arrives waits for the new
credits. When a case asks for stale packets, the emulator keeps its queue
through a core reset and hands it after the release on its old credits until
the ERROR notice arrives. Otherwise it drops the packets still queued at a
core reset, as before. A case can also have the emulator hold back the rest
of a packet after a given number of its flits, so that a link reset cuts it.

Run the testbench from the repository root with Verilator::

   verilator --binary --timing -j 2 -O1 --top-module tsa_tb -Wno-fatal \
     --Mdir build/tb/obj rtl/tsa_pkg.sv rtl/cells/*.sv rtl/macros/*.sv models/*.v \
     tb/cells/asap7_cells.sv $(ls rtl/tsa_*.sv | grep -v pkg) rtl/tsa.sv \
     tb/tsa_tb_pkg.sv tb/tsa_tb.sv tb/tsa_index_checks.sv
   build/tb/obj/Vtsa_tb +test=workload +period_ns=1

The last file holds the index checks of Section 20, which the sign-off bench
leaves out.

``+cases=DIR`` reads the programs from another folder than tests/cases.
``python3 scripts/gen_cases.py`` rewrites every program, and
``python3 model/test_icrc.py`` checks the model's ICRC against an independent
CRC-32.

2 Runs
======

Table 1 lists the runs. Each ends with ``BENCH PASS`` when every check passed,
and with ``BENCH FAIL`` and ``$error`` otherwise. A watchdog ends a run after
3 ms of simulated time. A quiet point that is not reached within 60 us is
reported and passed over, and the third such miss ends the run, because the
design is then taken to be stuck. Every run of the table but
+test=held_deadlines is in the bench's list for sign-off, which holds twelve
at most. +test=held_deadlines is listed in tests/extra_runs.txt, which the
project's simulation target runs after the twelve, and sign-off's coverage and
mutants checks run it as an extra bench. No run is listed in
tests/known_misses.txt. Every run
ends by waiting up to 100 us for the emulator's page credits to read exactly
54 and 10 with nothing left to hand. Programs of a kind share one run,
because the sign-off design check accepts at most 12 runs. The four reset
runs are sections of +test=resets, the timer-window cases close
+test=tx_windows, and the grant cases follow the deadlock case in
+test=deadlock (Section 16). Results in earlier sections name the runs as
they stood when those results were taken.

.. table:: Table 1. Runs

   ======================  ==================================================================  ==============
   Plusargs                Content                                                             Cases
   ======================  ==================================================================  ==============
   +test=workload          Sustained traffic in FUNC_HI, switch to FUNC_LO by CONTROL, same    DR-08, DR-11,
                           traffic again. Back-to-back long packets, 96 two-beat packets one   F7, F10, F11,
                           every 3 cycles on 24 QPs, latency probes, 8 long requests and the   LR-01
                           two responses of a READ preloaded in turn from the emulator,
                           requests both ways, a READ answered by the
                           emulator, a CNP, counter and register reads. In each mode then
                           10,000 cycles of misses with COMPLETION flits and a lost ACK.
                           Prints the figures.
   +test=errors            Each bad frame followed back to back by good packets of other QPs:  DR-01, SR-05,
                           ICRC, tuser, PSN ahead (NAK once, then silent), payload over the    LR-03, LR-04
                           MTU, frame shorter than its IP length, 37 beats, non-RoCE frames,
                           unsupported opcode, TVer 1, QPN above 255, QP not set up, a padded
                           60-byte frame, a 96-byte frame with an IP length of 44, a 5-beat
                           non-IP frame, IPv6 with VLAN and EPSN wrap. Two 282-beat frames
                           behind ten waiting long packets. RNR NAKs on a full receive half,
                           and 160 two-beat requests with no credit left in the block.
   +test=reads             READ then WRITE on one QP, 12 READs from the fabric answered by     DR-02, DR-03,
                           the emulator, 8 READs from the emulator answered by the peer. An    SR-01, F1, F2,
                           ACK, a read response and a repeated READ that meet a full receive   F3, F4, F5
                           half. 128 READs outstanding, with an in-sequence and a repeated
                           READ that find the table full. Then the counterexample cases, a
                           QP with READ at 7, and READs cancelled by tear-down, set-up and
                           retry exhaustion, each followed by READs of other QPs that must
                           be answered. Cancelled READs at every table entry among live
                           ones, and a full table kept full while it is answered
                           (Section 13). Ends with the 64-page burst.
   +test=replay            A request dropped on one QP while another goes on, requests held    DR-02, DR-05,
                           behind tready (three 300-byte SENDs, a 16-byte SEND, a 1,000-byte   SR-03, F9,
                           SEND held in mid-frame and a replay held after its timeout), stale  LR-06
                           NAK and RNR NAK, retries of a QP kept in the cache, an RNR NAK and
                           its replay with stale ACKs while it is due, a chain whose second
                           request leaves half a retry delay after the first, retry
                           exhaustion with a COMPLETION for the QP in ERROR, and again with a
                           request of the dying QP read for sending behind a frame that
                           tready holds, an ACK that arrives while the replay of its packet
                           waits, a lost ACK on a QP evicted by traffic on 21 others. Held
                           ACKs of seven QPs discarded by tear-down and set-up, and of seven
                           more by retry exhaustion, each followed by latency probes. Ends
                           with the 64-page burst.
   +test=ack_request       64 KB WRITE to a peer that ACKs only on AckReq, ending with the     DR-07, DR-02
                           64-page burst.
   +test=ordering          Duplicate SEND and READ, PEND at 31 with a repeated READ and the    DR-03, F8,
                           RNR timer code, back-to-back verdicts and completions on one QP,    LR-07, LR-08,
                           a COMPLETION above PEND, the least recently used QP against         LR-09,
                           COMPLETION fills, ACK and CNP coalescing, a full response queue     Section 19
                           met by an in-sequence SEND, a repeated SEND, a SEND ahead of EPSN
                           and a repeated READ, back-to-back verdicts with two entries free,
                           ACK 100 and NAK 101 of one QP in entries of swapped age, an ACK
                           and a NAK of one QP behind held ACKs of four others, multi-packet
                           messages, a received CNP, received CNPs of five QPs behind a
                           stalled link, set-up of a QP in use, tear-down. Last, CE-marked
                           WRITEs at line rate behind tready, the last CNP in the last free
                           entry (Section 19).
   +test=registers         Every register, byte strobes, read-only and unmapped addresses,
                           QP set-up, read-back and tear-down through QP_COMMAND, counters
                           and their clearing.
   +test=resets            Each reset alone in mid-traffic, with an access in the first        DR-04, SR-02,
                           cycle after each release. First rst_core_n while a QP that is not   F6, LR-10,
                           set up again holds a chain with a running deadline, packets of      LR-13, LR-14,
                           that QP from both sides afterwards, then rst_core_n with two        Section 19
                           deliveries whole and one in part in the block's FIFO, followed by
                           rst_emu_n. Then rst_ft_n twice with tready random, and presetn
                           in FUNC_LO. Last a READ and a WRITE whole in the block's FIFO at
                           rst_emu_n, rst_emu_n alone in mid-traffic and the credit count,
                           once more while the emulator is part way through a long packet
                           and a delivery is on the link, again with the emulator's FIFO
                           position at 32 or more and COMPLETION flits among its messages
                           (Section 19), the emulator's first credit at edge 1, and
                           rst_emu_n placed from 2.45 ns before to 2.45 ns after the edge
                           that takes an END flit, in steps of 100 ps, in both modes. A
                           QP_SETUP flit offered during each link reset must have no
                           effect.
   +test=clock_switch      Six CONTROL switches, both ways, under traffic, each at another
                           phase of pclk against the sources, with tready random.
   +test=tx_windows        A long request held at its last beat while its QP is set up again   Section 14
                           and a new request is handed, READ responses held at their end,
                           a fifth ACK or NAK that finds the requester places taken, ACKs
                           with their CNPs behind tready, and last a replay whose last beat
                           is placed at 27 offsets against the sweep's read of its deadline.
   +test=walks_and_ticks   One SEND each to 40 QPs in turn, 300 to 1,000 ns apart, so that     Section 8
                           every request misses the QP cache, in FUNC_HI and FUNC_LO, each a
                           latency probe of at most 13 cycles. Then ACKs whose walk frees
                           SENDs and stops at an unanswered READ, with the READ last or not,
                           each owing an ACKED notice of the last freed PSN, and a second
                           ACK that frees nothing. Last TIMEBASE fields written below 32
                           cycles, which read back as 32, and a silent peer at a 32-cycle
                           tick: six replays, each within the retry delay and 968 cycles of
                           the last send, then retry exhaustion, in both modes.
   +test=deadlock          The block's side of two adapters whose request credits are used     SR-04, LR-05,
                           up while each holds its ACKs behind a READ. Then the page grants:   Section 15
                           request credits used up by 5-page WRITEs to a silent peer while     Section 18
                           twelve 5-page READ responses pass, rst_emu_n while credits flow
                           both ways, rst_emu_n that cuts a packet from the emulator after
                           the block has counted its pages, rst_core_n alone with stale
                           packets handed before the ERROR notice, a new grant epoch while
                           GRANTs of the old one wait in the block's FIFO, and the joint
                           reset of Section 18.1 in six variants. Credits back to 54 and 10
                           after each case.
   +test=held_deadlines    Deadlines of silent QPs that expire while three ACKED notices       Section 22
                           wait for credits that the emulator withholds, in nine rounds of
                           28 QPs that take every QP but four in turn, FUNC_HI and FUNC_LO
                           alternately. Every chain sent again within 1,044 cycles of the
                           notices' arrival. Run after the twelve (tests/extra_runs.txt).
   ======================  ==================================================================  ==============

The 64-page burst holds mac_tx_tready low and hands ten 5-page WRITEs and one
4-page WRITE, which take the 54 request pages, and the two 5-page responses of
a READ from the fabric, which take the 10 response pages. The testbench waits
until the block has taken all of them, so all 64 pages must have been free.
A further 5-page WRITE must then wait in the emulator for credits, and the
credits must come back to 54 and 10 once tready rises. The findings DR-06,
DR-09, DR-10 and DR-12 concern the clock tree, cell count, power grid and
floorplan, which no simulation covers.

3 Cases of the second review
============================

The five cases of the second review of the plan are run as follows.

SR-01 (+test=reads). Emulator credits are withheld and long WRITEs fill the
receive half until fewer than 37 lines are free. The emulator then hands a SEND
on one QP and a READ on another, and the peer's ACK and read response arrive
while the half is full. The ACK must produce its ACKED notice, the QP must
never be sent again and no RNR NAK may answer either packet. The read response
must not be delivered, the READ must be sent again exactly once, at its
deadline, and the second answer must be delivered.

SR-02 (+test=resets). A QP whose peer is silent has two requests sent and a
running deadline when rst_core_n is asserted, and it is not set up again. The
time base is shortened to 100 cycles a tick, so that a revived deadline would
expire within 64 ticks and one sweep. Another QP is set up and sends, and the
run waits 8,000 cycles. Any frame of the old QP after the reset fails the run.
Its record must read FREE, an ACK and a request from its peer must be dropped
with RX_DROPPED counted and no notice, and a packet handed for it must be
discarded with an ERROR notice of code 2.

SR-03 (+test=replay). A request is sent to a silent peer, and mac_tx_tready is
then held low with a long packet of another QP at the MAC. After 2,500 cycles
the record must show RTRY 1, so the replay is due and waits. The ACK for the
request then arrives, and nine 5-page WRITEs and one 4-page WRITE take the 49
request pages that the held WRITE of another QP leaves, while the two
responses of a READ take the 10 response pages. Every page is then in use, so
that a replay read from freed pages would carry their data. Once tready rises, every frame must equal a packet that the emulator
handed, with at most AckReq changed and a valid ICRC.

SR-04 (+test=deadlock). One block cannot be paired with a second one in this
testbench, so the peer stands in for the second adapter. It sends a READ and a
WRITE, and then holds every response on the QP, as an adapter does whose
request pages are all in use and whose READ is unanswered. The block's
emulator hands a READ (one page) and ten 1,024-byte WRITEs (five pages each),
which leave 3 of its 54 request credits, and an eleventh WRITE, which must
wait in the emulator. It then hands the read response to the peer's READ on
the response credits. The run requires that response to leave within 2,000
cycles while the WRITE still waits, then releases the peer, and requires a
quiet end with the credits back to 54 and 10. On the RTL with page grants it
passes (Section 15). A pair of blocks, each with its own emulator, is not
simulated.

SR-05 (+test=errors). Ten long packets wait in the receive half with credits
withheld, and a 282-beat frame arrives, followed by four short requests. The
case is run twice, once with headers that state the frame's length and once
with headers that state 64 bytes of payload. The frame must fail the length
check, and the ten packets and the four requests must be delivered intact.

4 Cases of the model check
==========================

Each counterexample of the tsa protocol models is run at the ports. Table 2
gives where each one runs and how it differs from the case that the model
check states. QPs are set up by QP_SETUP flits, READs of 2048 bytes take two
responses, and cycles are core cycles.

.. table:: Table 2. Counterexample cases

   =====  ===============  ===================================================================
   Case   Run              Stimulus and check, with the changes made at the ports
   =====  ===============  ===================================================================
   F1     +test=reads      QP 5 at EPSN 0x100, READ 0x100, WRITE only 0x102 three cycles
                           after the READ's last beat, tready low from the READ's delivery
                           until 50 cycles after the block has taken the last response.
                           Responses 0x100 and 0x101 must leave before any ACK or NAK. A
                           SEND at 0x105 is added while tready is low, so that its NAK 0x103
                           replaces the held ACK 0x102, and only the NAK may leave.
   F2     +test=reads      tready is low and emulator credits are withheld from the READ's
                           delivery on. The receive half is filled with long WRITE first and
                           middle packets on QPs 100 to 103, which owe no response, so the
                           response queue holds only QP 5's RNR NAK. Long frames with a bad
                           ICRC top the half up, because they have no effect whether they
                           find room or not. RNR NAK 0x102 must leave after response 0x101,
                           with RX_DROPPED 0. Each fill QP then ends its message with a WRITE
                           last, which must be acknowledged and delivered.
   F3     +test=reads      As stated. Responses 0x100 and 0x101 leave twice, ACK 0x102 once
                           after them, and the record reads READ 0 and PEND 0.
   F4     +test=reads      QP 7 at UPSN 0x200. The peer leaves out response 0x200 of its
                           first answer. Response 0x201 must not be delivered, the READ must
                           be sent again exactly once, and both responses of the second
                           answer must be delivered once.
   F5     +test=reads      The peer leaves out response 0x201 and refuses WRITE 0x202 with an
                           RNR NAK. The chain must be sent again from the READ exactly once.
                           Of the second answer only 0x201 may be delivered, because UPSN is
                           already past 0x200, and ACKED 0x202 must follow the peer's ACK.
   F6     +test=resets     The emulator withholds its credits once nine deliveries of exactly
                           64 flits have taken every credit that the block held, so that the
                           READ and the WRITE wait whole in the block's FIFO. rst_emu_n is
                           then low for about four clk_emu cycles. READ 0x100 and WRITE
                           0x102 must be delivered once each, in order, and no COMPLETION
                           may be lost (PEND of both QPs reads 0).
   F7     +test=workload   Two-beat packets every 3 cycles on 20 QPs, more than the cache
                           holds. Only packets that find room for any drain, with six lines
                           kept for two of the peer's ACKs, are in sequence, which is the
                           first 156, and the rest of the burst are repeated SENDs, whose
                           ACKs need no lines. Meanwhile the emulator sends
                           COMPLETION flits as fast as the block returns credits: 192 for 16
                           READY QPs with PEND 12, and 1,058 for 8 torn-down QPs. Every ACK
                           must match the model, every in-sequence packet must be delivered,
                           no RNR NAK may appear, and PEND must read as the model.
   F8     +test=ordering   The cache size cannot be seen at the ports, so the sweep is run
                           twice, with the ring of touched QPs as long as the instantiated
                           cache (8) and twice as long. Repeated SENDs touch the ring, the
                           oldest QP first, then a COMPLETION on an uncached QP is sent on a
                           clk_emu edge and an in-sequence packet on the oldest QP follows 0
                           to 11 cycles later. Every ACK must match the model, and the records
                           of the ring's first QP and of the 24 COMPLETION QPs must read as
                           the model.
   F9     +test=replay     QP 9 with a silent peer, kept in the cache by a request of its own
                           peer every 63 cycles. Every replay must follow the previous send
                           within the retry delay less one tick and the delay plus one tick
                           and 968 cycles, and RETRIES must equal the replays seen.
   F10    +test=workload   Within F7, a request whose ACK is lost on a QP outside the cache,
                           with a retry delay of 4 ticks of 100 cycles (62 in FUNC_LO). It
                           must be sent again 3 to 5 ticks plus 968 cycles after it left.
   F11    +test=workload   F7 runs for 10,000 cycles in FUNC_HI and again in FUNC_LO. The
                           plan settles that emulator misses wait in the bridge FIFO, so the
                           check is that of F7: no verdict is lost and every COMPLETION is
                           applied.
   =====  ===============  ===================================================================

Further rules get cases of their own. +test=reads sends a QP seven READs,
then an in-sequence READ, which must get an RNR NAK held behind the seven, and
a repeated READ, which must be dropped silently. A repeated READ that meets a
full receive half must be dropped, and so must one that meets a full
outstanding-read table, while an in-sequence READ then gets an RNR NAK.
+test=ordering sends a repeated READ at PEND 31, which must be dropped as
well, and a COMPLETION of 5 to a QP with PEND 2, after which PEND must read 0,
and 1 after one more request. It also holds tready low while SENDs on eight
QPs each become owed an ACK. The first waits in the transmit path and seven
take queue entries, which leaves one free. An in-sequence SEND on QP 36 that
follows 40 cycles later must be neither delivered nor answered, and
RX_DROPPED must rise by one. Once tready is high again and the eight ACKs have
left, the same SEND is sent again and must be acknowledged and delivered.
+test=replay sends a NAK and an RNR NAK whose PSN is behind UPSN, which must
cause no replay and leave RTRY at 0, then a current NAK, which must cause
exactly one. It also sends a COMPLETION for a QP in ERROR, whose PEND must
stay at 2.

5 Checks
========

Table 3 lists the checks and states where the testbench accepts more than one
outcome. Tolerance is given only where the interface specification leaves
the order or timing free.

.. table:: Table 3. Checks

   ===========================  ===================================================================
   Check                        Rule
   ===========================  ===================================================================
   Deliveries                   Every delivery, flit by flit, in order of arrival at the MAC. A
                                delivery cut short by rst_core_n must carry its PACKET flit, the
                                flit count of its LENGTH, zero data after the cut and END with
                                abort.
   ACK and NAK frames           Byte by byte against the model. An ACK may stand for earlier due
                                ACKs of its QP, and every due ACK must be covered by an ACK of an
                                equal or later PSN. NAKs and RNR NAKs appear exactly once.
   ACK latency                  The ACK of each latency probe starts within 13 cycles of the
                                probe's last beat, on a transmit side that is otherwise idle.
   Response order               ACKs, NAKs and read responses of one QP leave in PSN order. The
                                answer to a repeated READ starts again at the READ's first PSN.
   Page grants                  A GRANT flit has zeros outside bits 6:0, 14:8 and 23:16 and grants
                                at least one page. Its epoch must be one that a RESUME has carried,
                                and after a link reset one whose RESUME the emulator sent after the
                                reset or whose credit had not come back by the reset.
                                After each GRANT of the present epoch the emulator's counts are at
                                most 54 and 10, and the first one added after power-up carries
                                exactly 54 and 10. No GRANT arrives after a reset's credits are
                                cleared and before the emulator's first RESUME that follows. A
                                count plus the pages that the testbench takes the block to hold
                                may exceed its pool only until 100 more flits have arrived, and
                                never at a quiet point. The block must never send a RESUME.
   Held responses               No ACK, NAK or RNR NAK of a QP with a PSN at or past an accepted
                                READ may leave before that READ's last response has left, a
                                repeated READ counting as a READ of its own. A held response
                                must not leave once a newer one of its QP has replaced it, the
                                newer one counting from 13 cycles after its request's last beat.
                                One discarded by a set-up, tear-down or retry exhaustion of its
                                QP must never leave.
   CNP frames                   Byte by byte. Each CNP answers a CE-marked request accepted
                                before it started, and every such request is answered.
   Emulator packets sent        Byte by byte as handed, ICRC recomputed, AckReq free unless the
                                PSN is 4 or more ahead of the newest PSN the peer has answered.
   Request order                Per QP, each request follows the previous one in PSN order or
                                restarts at an earlier PSN. A step forward may pass over only
                                packets that the peer has acknowledged, and a new packet follows
                                the newest one sent.
   ERROR notice                 No request of the QP may start after its ERROR notice has
                                reached the emulator.
   Core reset notice            After rst_core_n, and after power-up, an ERROR notice with QPN 0
                                and code 3 must arrive exactly once, before any delivery or
                                notice that the reset did not find already queued.
   Link reset                   A message that the emulator had partly sent is sent again whole
                                and must then be taken once. A flit from the block is taken when
                                the clk_emu edge that takes it finds rst_emu_n high. Every
                                delivery written since the last core reset whose END flit was
                                not taken must come again whole, once and in order of arrival at
                                the MAC, so a delivery cut short stays the next one expected.
                                Deliveries written before the last core reset must not come
                                again. A notice still owed at the reset may be lost, and comes
                                at most once. The emulator sends no flit in the three clk_emu
                                edges before it asserts rst_emu_n.
   QPs not set up again         No frame of any kind for a QP that held a chain at rst_core_n and
                                was not set up afterwards.
   ICRC                         Valid on every frame the block sends.
   Notices                      Every ERROR and CNP_RECEIVED notice exactly, in any order across
                                QPs. An ACKED notice carries the PSN of the last packet that its
                                ACK freed, and an ACK that frees nothing sends none. It covers
                                every expected ACKED notice of its QP with an equal or earlier
                                PSN, and one that arrives after a newer one of its QP fails.
   Credits                      From power-up, the block never sends a flit without a credit,
                                never returns more than 64, and holds the emulator's 64 again at
                                every quiet point. With returns stopped it must spend exactly
                                the credits it holds, a credit returned before edge 2 after a
                                link reset not counted.
   MAC protocol                 mac_rx_tready high outside a core reset. tkeep all ones except on
                                the last beat, contiguous there. A beat not taken is held.
   Counters and records         Against the model through APB. ACKS_SENT, SEQ_NAKS, RNR_NAKS,
                                CNPS_SENT, TX_PACKETS and RETRIES against the frames seen.
   Feedthrough                  dma_out_data and dma_out_valid in every clk_hi cycle of every run
                                equal dma_in two cycles earlier, with Table 8 at rst_ft_n.
   mac_clk                      Every high and low pulse at least 450 ps.
   ===========================  ===================================================================

The receive half's occupancy decides whether a request is accepted. A packet
takes one line for its record and one a beat, up to 37. The generator lets a
program rely on acceptance only when the lines written since the last quiet
point leave 37 free. The full-half cases withhold emulator credits, and while
the block spends the credits it holds at most 72 lines can drain. Packets are
offered until fewer than 37 lines are free for any drain up to that bound. A
packet that could be accepted or refused depending on the drain is given both
outcomes (RNR NAK, or ACK and delivery), its delivery becomes required only if
its ACK is seen, and its QP is set up again afterwards. The QP table counts
are checked after such a case only where they do not depend on the outcome.
The 160-packet case of +test=errors avoids the drain altogether: the block
first spends all 64 credits that it holds on deliveries of exactly 64 flits,
so that no line is freed while the receive half fills.

The response queue decides whether a request is taken while responses wait
for the MAC. The model gives each QP one entry for each kind (ACK, NAK, RNR
NAK, CNP) and one for a response held behind a READ, and takes a response to
keep its entry until the MAC takes its first beat. It follows mac_tx_tready as
the program sets it, and takes the queue to be empty while tready is high,
because responses then leave faster than requests arrive. Programs therefore
rely on a full queue only with tready held low, and otherwise keep to a few
owed responses. While fewer than two entries are free the model drops an
in-sequence request and a repeated READ and counts them in RX_DROPPED, and it
answers neither a sequence error nor a repeated SEND or WRITE. A set-up, a
tear-down or retry exhaustion frees the QP's held entry.

The model keeps the outstanding-read table as a list in order of delivery
over all QPs, a repeated READ taking an entry of its own. A set-up, a
tear-down or retry exhaustion marks the entries of its QP cancelled. A READ
response that the emulator hands is matched against the oldest entry that is
not cancelled, and one that falls outside it is counted in RX_DROPPED and
expects no frame. The generator stops with an error when a program answers a
READ out of that order, or hands a response to a cancelled READ while any
READ is live (Section 8).

The edges of Table 8 are counted from the first rising edge of the port's
clock after the reset input rises (edge 0). A beat, flit or transfer offered
at the stated edge must be taken there, and one offered earlier must not be.
The emulator returns its first credit after rst_emu_n at edge 2, except in
the case of +test=resets that returns it at edge 1. Because the
design resets its registers synchronously from the synchronizer, outputs are
judged from the second edge after a reset falls.

6 Measurements
==============

Table 4 defines the figures of the workload run. Cycles are core cycles,
counted on mac_clk.

.. table:: Table 4. Figures

   ===========================  ======  ==============================================================
   Figure                       Target  Measured as
   ===========================  ======  ==============================================================
   hi_rx_beats_per_cycle        >= 1.0  Beats of accepted packets over the cycles from the first to the
   lo_rx_beats_per_cycle                last beat of 13 back-to-back long packets, tvalid held high.
   hi_tx_beats_per_cycle        >= 1.0  Eight long requests and two 1,024-byte READ responses are
   lo_tx_beats_per_cycle                preloaded in turn with tready low. Beats taken over the cycles
                                        from the first beat taken to the last beat of the eighth
                                        request, tready held high.
   hi_rx_cycles_per_packet      <= 3.0  96 two-beat packets offered one every 3 cycles. Cycles from the
   lo_rx_cycles_per_packet              first beat of the first to the first beat of the last, over the
                                        number of them accepted and delivered, less one.
   ack_latency_cycles           <= 13   Largest over 12 isolated requests on QPs without an outstanding
                                        READ and with the transmit side idle. Cycle 0 ends with the edge
                                        that takes the last request beat. The figure is the number of
                                        the cycle whose closing edge is the first with the ACK's first
                                        beat valid on mac_tx_tdata.
   ===========================  ======  ==============================================================

The switch time is measured from the pclk edge that completes the CONTROL
write to the first rising edge of mac_clk that is followed by two periods of
the new source. The specification bounds the switch at 12.8 ns from the
select's change at the mux, which is inside the block. The testbench allows
one pclk period (10 ns) more for the register stage between the write and the
mux, and fails a switch over 22.8 ns. STATUS.CLOCK_ACTIVE must follow within
six pclk periods of the switch, four for the status and two for the read.

7 Results
=========

Table 5 gives the results of every run on the RTL of commit b196c20, which
holds the fixes of LR-06 and LR-07, with the cases of Section 10. The
testbench was built by Verilator 5.046 at -O1 and each run took one thread,
one run after another, by the project's simulation target. The twelve listed
runs took 9.8 s together.

.. table:: Table 5. Results on the RTL of commit b196c20

   ======================  ============  ==================================================================
   Run                     Result        Notes
   ======================  ============  ==================================================================
   +test=workload          pass, 2.4 s   F7, F10 (replays after 633 and 897 cycles) and F11 pass in both
                                         modes.
   +test=errors            pass, 0.5 s   The 159th two-beat request is acknowledged and the 160th gets
                                         an RNR NAK.
   +test=reads             pass, 1.0 s   F1 to F5 pass.
   +test=replay            pass, 1.1 s   Every latency probe after the discarded held ACKs is within 13
                                         cycles.
   +test=ack_request       pass, 0.6 s
   +test=ordering          pass, 0.7 s
   +test=registers         pass, 0.1 s
   +test=rst_core          pass, 0.3 s
   +test=rst_emu           pass, 2.1 s   The block spends 63 credits after a first credit at edge 1, and
                                         64 otherwise. 100 link resets placed against END flits.
   +test=rst_ft            pass, 0.1 s
   +test=rst_apb           pass, 0.4 s
   +test=clock_switch      pass, 0.4 s
   +test=deadlock          fail          Listed miss (SR-04): the read response is not sent within 2,000
                                         cycles.
   ======================  ============  ==================================================================

The figures of +test=workload on the same build are given in Table 6.

.. table:: Table 6. Figures from +test=workload

   ===========================  =======
   Figure                       Value
   ===========================  =======
   hi_rx_beats_per_cycle        1.000
   lo_rx_beats_per_cycle        1.000
   hi_tx_beats_per_cycle        1.000
   lo_tx_beats_per_cycle        1.000
   hi_rx_cycles_per_packet      3.000
   lo_rx_cycles_per_packet      3.000
   ack_latency_cycles           13
   ===========================  =======

The largest of the 16 latency samples was 13 cycles, so no margin is left
against the specification's 13. In +test=clock_switch the switches took 6.3
to 8.9 ns by the measure of Section 6, and the narrowest pulse on mac_clk was
0.500 ns. In +test=replay the lost ACK on the evicted QP was retried 727
cycles after the request left, with the retry delay at 4 ticks of 100 cycles,
and the two replays of F9 followed their previous sends by 490 and 512
cycles.

Changed checks were run on programs with their expected results written from
a wrong model. With PEND wrapping modulo 32 on a COMPLETION above it,
+test=ordering failed with "APB read 0x08c: 0x00080000, expected 0x00081d00".
With a repeated READ taken on a full outstanding-read table, +test=reads
failed with a missing delivery of QP 140 and with READ read as 4 where that
model expected 5. With a response queue of seven entries, +test=ordering
failed with "QP 20 unexpected ACK PSN 0x014000" and an unexpected delivery
of QP 20, the seventh QP owed an ACK, which that model had dropped. Before
the power-up ERROR notice and its credit were counted, +test=rst_emu failed
with "block sent 63 flits on 64 credits".

8 Readings of the specification
===============================

Where the interface specification is silent, the testbench takes the reading
below.

* A flit counts as in the FIFO at rst_emu_n once three clk_emu edges have
  passed after it was taken, so the emulator sends nothing in the three edges
  before it asserts the reset.
* A message that the emulator had sent whole before rst_emu_n is kept, even
  when the core side had begun to read it. Only a message that the emulator
  had sent in part is ended with an aborted END, and the emulator sends it
  again whole.
* Which notices were in the FIFO toward the emulator at rst_emu_n cannot be
  seen at the ports, so every notice still owed at the reset may be lost.
* An ACK whose walk frees packets and then stops at a READ sends an ACKED
  notice with the PSN of the last packet freed (+test=walks_and_ticks).
* RX_PACKETS counts every frame received, dropped ones and responses included.
* A write to a counter clears it and completes without PSLVERR.
* ACKs replace only ACKs outside a held READ. A NAK never overtakes a due ACK
  of its QP.
* A deadline that has passed is not armed again until a request of its QP
  leaves or an ACK frees part of its chain, so RTRY advances once while a due
  replay waits behind mac_tx_tready.
* A request leaves the block when the MAC takes its last beat, and no deadline
  runs for a QP none of whose chain packets has left. A request that waits
  behind mac_tx_tready before its first beat or in mid-frame is therefore
  not charged for the wait.
* A running deadline is not stopped by a later request of its chain that
  waits behind mac_tx_tready, so retry exhaustion can fall while that request
  waits, and the request is then never sent.
* A request whose first beat was on the MAC before its QP's chain was freed
  may finish. Only requests that start later are faults. A request that has
  only been read for sending still waits to be sent, so after retry
  exhaustion it must not leave (+test=replay, QP 92).
* A response frees its queue entry when the last beat of its packet is built,
  so with tready low up to three responses can wait beyond the queue
  (interface specification, Section 4.2). The model frees the entry of only
  the first response behind a low tready, so it can expect a drop that the
  design does not make. The held-queue case of Section 9 is built to avoid
  that.
* A response of a READ that was sent again is taken only from UPSN on. The
  clause for the READ's first PSN applies only while UPSN is behind that PSN,
  so a response that was taken before is dropped.

Section 5.2 of the interface specification cancels the outstanding READs of
a QP at its set-up, tear-down and change to ERROR, so that READ responses of
other QPs are matched as before (Section 11). It does not say whether a
discarded response answers the live READ that it was matched against, so no
program hands a response to a cancelled READ while a READ is live.

The following are not checked: the values of the core registers and counters
after rst_core_n, QP record fields other than STATE after rst_core_n, a read
of QP_COMMAND, RTRY and UPSN after retry exhaustion, RETRIES after a replay
that an ACK cancelled before it left, a set-up that arrives while a packet of
its QP is between its first beat and its verdict, the number of credits
returned right after rst_emu_n (only their total by the next quiet point), a
second due ACK of a QP replacing the first in its queue entry, an ACK, NAK or
RNR NAK that meets four waiting requester events (dropped and counted in
RX_DROPPED by Section 4.3 of the interface specification, but reached by no
case), a CNP dropped for want of an entry or behind the one waiting CNP, a
frame that starts less than 3 cycles after the one before it, RTRY after an
RNR NAK whose walk stops at a READ, counter wrap, the READ field of a QP whose READ was
cancelled by tear-down or retry exhaustion, whether cancelled READs count
toward the 128 entries of the outstanding-read table until they would be the
oldest, and a deadline restarted by an ACK while the rest of the chain waits
behind mac_tx_tready without having left. The runs have not yet been repeated on a netlist.

9 Mutant cases
==============

The sign-off mutants check drew 30 mutants over all modules and 20 in
control logic from the RTL at commit 41025c0. With the bench of that commit
21 of the 30 and 13 of the 20 were caught, and one more was proved
equivalent. Cases were then added in three rounds, and then the cases of
Section 10. Table 7 lists each survivor with the case that now catches it, or
the reason why no case does.
The numbers are those of the check's list at 41025c0. A mutant drawn only
later has its later number in parentheses.

.. table:: Table 7. Survivors of the mutants check at 41025c0

   ======  ==================================  ===================================================================
   Number  Place                               Case or reason
   ======  ==================================  ===================================================================
   3       reissue engine, CNP notice merge    None. The mutant differs only when four notices wait and a CNP
                                               arrives for a QP whose CNP_RECEIVED notice is among them. The
                                               design then merges the two notices and the mutant does not, and
                                               the interface specification (Section 4.3) allows both. The
                                               second check, on the changed reissue engine, no longer draws it.
   5       bridge, write pointer at link       +test=resets, link reset at a FIFO position of 32 or more
           reset                               (Section 19), which passes on the mutant. During rst_emu_n the
                                               Gray copy of the write pointer carries bit 5 inverted. The core
                                               side reads the FIFO only in its run state, which it enters after
                                               the writer's busy flag has fallen through a synchronizer of the
                                               same depth, and the writer restores the Gray copy on the edge at
                                               which that flag falls. The wrong value is never compared.
                                               Reasoned from the RTL and seen in a probe (Section 19), not
                                               proved. The second check numbers it 4.
   7       response generator, entry age       +test=ordering, ACK and NAK of QP 167 behind the held ACKs of
                                               QPs 160 to 163 (below). With the mutant entry 4 counts as older
                                               than entry 6, so the two responses of QP 167 wait for each other
                                               and never leave. The second check numbers it 6.
   9       bridge, second synchronizer stage   None. Stage 2 then takes the pointer on the falling core edge,
                                               which shortens the crossing by half a core cycle. The latency of
                                               that crossing is not specified, so no port check decides it.
   12      clock mux, switch status            None. hi_enable can rise only while lo_seen is low, and lo_seen
                                               cannot rise while hi_enable is high, so the removed term never
                                               decides the status. This was reasoned from the RTL, not proved.
   21      APB scan clock mux                  scan_clk in antiphase with pclk in every run. With the mux stuck
                                               in test position the APB clock has no edge. +test=rst_ft fails
                                               and +test=registers hangs.
   22      QP record macro, write enable       None. The low record macro then writes on every fill read, so the
                                               low word of another cache entry lands at the filled QP's address.
                                               The filled record stays in the cache, every valid entry is
                                               written back whole when it is evicted, and rst_core_n clears all
                                               256 records, so the wrong word is never read. Reasoned from the
                                               RTL, not proved. The cache has no clean eviction without a
                                               write-back, so the record reads of 16 QPs tried before could not
                                               catch it.
   28      QP unit, RETRIES on a replay        +test=replay, RNR NAK case on QP 74 (below). With the mutant
           after an RNR NAK                    RETRIES read 8 where 6 replays had been seen.
   30      QP unit, deadline at each send      +test=replay, second request half a retry delay after the first
                                               (QP 75). With the mutant the chain went again 1,026 cycles after
                                               the second request, against 2,300 to 3,368.
   93      QP unit, sweep of uncached QPs      Not answered. The mutant gives the port to the sweep only in a
                                               cycle in which the QP under the sweep pointer has just been filled
                                               while the sweep waited, which delays another fill by one cycle.
                                               Reasoned from the RTL, not run.
   97      reissue engine, notice spill        +test=ordering, received CNPs of QPs 33, 34, 35 and 20 while
                                               three WRITE deliveries hold the link. The fourth waits in the
                                               spill register, and with the mutant its notice never comes.
   98      response generator, same-QP match   +test=workload. QPs 26, 27 and 28 each hold an ACK behind a READ
                                               in the first three queue entries, so that the ACK of a latency
                                               probe on QP 25 takes the fourth. With the mutant the run fails
                                               with "latency probe QP 25 PSN 0x019005 was contended".
   (3)     response generator, CNP room        +test=ordering, last CNP in the last free entry (Section 19),
                                               which passes on the mutant. The signal is read only for a CNP
                                               that waits for its entry. Every response and CNP is decided only
                                               while two entries are left after those already claimed, so a
                                               waiting CNP always finds an entry and the signal is high whenever
                                               it is read. Stuck at 1 it changes nothing at the ports. Reasoned
                                               from the RTL and seen in a probe (Section 19), not proved. Drawn
                                               in the RTL of commit b196c20 and again in signoff_7.
   (8)     reissue engine, CNP notice order    None. The mutant changes the order in which CNP_RECEIVED notices
                                               of different QPs reach the emulator. The interface specification
                                               states no order and no bound between the notices of different
                                               QPs (Sections 4.3 and 5.2), so no port check decides it.
   102     QP unit, requester event queue      Not answered. The queue holds four ACK, NAK and RNR NAK events
                                               while a chain walk is in flight or the notice queue toward the
                                               emulator is full. The design drops a fifth and counts it in
                                               RX_DROPPED, and the mutant overwrites the oldest instead.
                                               The interface specification (Section 4.3) now states the design's
                                               drop and its count, but not when the four places fill, which
                                               depends on the notice queue inside the block. No case can force
                                               them full from the ports (Section 8). Read from the RTL, not run.
   105     QP unit, verdict slot opcode        Not answered. The slot then takes the opcode in the cycle after
                                               the header, from the header bus as it stands. Not analysed in
                                               full.
   106     QP unit, sweep spacing              Not answered. With the mutant the sweep takes the port ahead of
                                               emulator fills whenever it has credit, which slows COMPLETION and
                                               QP_SETUP fills of uncached QPs under receive misses. Their timing
                                               is not specified. Reasoned from the RTL, not run.
   109     QP unit, source selection           Not answered. With the mutant the selection stage is valid in every
                                               cycle, and an idle cycle carries an empty event for QP 0 that is
                                               not processed but fills QP 0 into the cache. That costs macro
                                               cycles and a cache entry, which the ports show only as timing.
                                               Reasoned from the RTL, not run.
   ======  ==================================  ===================================================================

The CNP case found a fault of the design at 41025c0. With five CNPs of
different QPs behind the stalled link, three notices fill the queue, the
fourth takes the spill register and the fifth is lost, so the notice of QP 20
never arrives. The interface specification (Section 4.3) requires a notice for every
received CNP. Commit c2dc18b keeps a pending bit for each QP instead, and the
case in +test=ordering now sends the CNPs of five QPs (33 to 36 and 20), which
the design of 41025c0 fails and the present one passes.

The RNR NAK case of +test=replay sends stale ACKs of QP 74, one every 20
cycles, from the first send of the refused request until the RNR delay and
one sweep have passed. An ACK behind UPSN is ignored, so RETRIES must still
equal the chains seen sent again. The mutant counts a retry for every event
other than a received request that meets the QP while its RNR deadline has
passed and the replay waits for the sweep.

The held-queue case of +test=ordering gives QPs 160 to 163 a READ of 64 bytes
that the emulator does not answer yet, and then a SEND each, so that four held
ACKs take the first four queue entries. mac_tx_tready is then held low while
the emulator hands three 1,024-byte WRITEs of QP 168, and SENDs of QPs 164,
165 and 167 become owed ACKs in the next three entries. Once tready rises, one
owed response leaves after each long packet. A SEND of QP 167 with its PSN one
ahead is sent 40 cycles after the rise, so that its NAK takes the entry that
the first response left while the ACK of QP 167 still waits. Both must leave,
ACK first, and the READs are answered afterwards. The testbench cannot see
queue entries, so that the NAK takes that entry was confirmed only by a probe
of the response generator on the RTL of commit c2dc18b, which is not kept. A
change of the transmit timing can make the case pass without reaching that
state.

The same probe showed that with mac_tx_tready low the ACK and the CNP of one
CE-marked request, which reach the queue in consecutive cycles, both leave it
for the transmit path, so two responses wait there. Each entry is freed when
the last beat of its packet is built, so up to three responses can wait in the
transmit path (the interface specification, Section 4.2), but the model takes
one. A program that fills the queue in that order therefore expects a drop
that the design does not make. The held-queue case avoids that order.

The first round's cases passed the twelve listed runs on the RTL of commit
41025c0 in 9.7 s together by the simulator's wall times (project simulation
target, Verilator 5.046 at -O1, one run after another), and the mutants check
run with the same draw (``signoff run signoff/tsa.toml --only mutants -j 4
--out build/signoff/mut1``) gave the first round's column of Table 8.

With the second round's cases the twelve listed runs pass on the RTL of
commit c2dc18b, which changed the reissue engine, and took 10.7 s together
(Verilator 5.046 at -O1, one thread, one run after another). +test=deadlock
was not run again. The mutants check was run on the same RTL (``signoff run
signoff/tsa.toml --only mutants -j 4 --out build/signoff/mut2``). Its draw
moved in the reissue engine: the CNP notice merge (3) is no longer drawn, and
a mutant of the CNP order in that file is drawn as 8 and survives.

The third round holds the coverage cases of commit c3e7919, among them the
held ACKs ahead of the probe that catch mutant 98. Its run (``signoff run
signoff/tsa.toml --only lock,design,bench,mutants -j 4 --out
build/signoff/cov-mut``) caught 25 of 30 and 15 of 20. The last row of
Table 8 is the run with the cases of Section 10 on the RTL of commit b196c20
(``signoff run signoff/tsa.toml --only lock,design,bench,coverage,mutants -j 4
--out build/signoff/lr-final``).

.. table:: Table 8. Mutants check before and after the cases

   ===============================  ==================  ==================
   Bench and RTL                    All modules         Control logic
   ===============================  ==================  ==================
   Bench and RTL of 41025c0         21 of 30 (70%)      13 of 20 (65%)
   First round, RTL of 41025c0      23 of 30 (76.7%)    14 of 20 (70%)
   Second round, RTL of c2dc18b     25 of 30 (83.3%)    14 of 20 (70%)
   Third round (coverage cases)     25 of 30 (83.3%)    15 of 20 (75%)
   Review cases, RTL of b196c20     24 of 30 (80%)      15 of 20 (75%)
   Bar                              85%                 70%
   ===============================  ==================  ==================

The last run passed the twelve runs, with 99.1% of lines and 98.6% of
branches covered. The RTL of commit b196c20 changed the draw over all
modules. Its survivors are 3 (the CNP room), 5 (the Gray copy of the bridge
write pointer, 4 in the second check), 8, 9, 12 and 22. Each has a row in
Table 7, and none has a case, because none changes an outcome that the
interface specification fixes. The mutant that the third round numbered 3 is
no longer drawn. The draw over all modules is therefore two mutants short of
its bar, and the control draw meets its bar with one mutant to spare.

10 Cases of the review of the later changes
===========================================

The review of the record lines in the receive ring, the response queue and
the link reset (the design review, Section 3) found fourteen faults, LR-01 to
LR-14. Table 9 gives the case that covers each one at the ports. QPs are set
up by QP_SETUP flits or over the APB, and cycles are core cycles.

.. table:: Table 9. Cases of the review of the later changes

   =======  ================  ===================================================================
   Finding  Run               Stimulus and check
   =======  ================  ===================================================================
   LR-01    +test=workload    No case of its own. The burst of 96 two-beat packets, one every 3
                              cycles, rotates over 24 QPs, three times the cache, so that with
                              least recently used replacement every packet finds its QP
                              uncached. That is reasoned from the replacement order, not seen
                              at the ports. Every ACK must match the model and every packet in
                              sequence must be delivered, in both modes.
   LR-02    none              Not run. The case needs X in the staging SRAM model at power-up,
                              which this two-state testbench cannot hold.
   LR-03    +test=errors      A SEND only of 58 bytes (IP length 44) padded to 96 bytes, three
                              beats, must be delivered with LENGTH 54, and two requests behind
                              it must arrive intact. A 5-beat frame with EtherType 0x0806 must
                              be dropped and counted in RX_DROPPED, and two requests behind it
                              must arrive intact.
   LR-04    +test=errors      Emulator credits are stopped, and the block spends the 64 it holds
                              on deliveries of exactly 64 flits, so that no line is freed
                              afterwards. 160 two-beat SENDs follow, one every 3 cycles over six
                              QPs. The 159th must be acknowledged, and delivered once credits
                              return, and the 160th must get an RNR NAK.
   LR-05    +test=deadlock    The two-port form of the case (SR-04). Listed miss.
   LR-06    +test=replay      QPs 76 to 82 each have a READ that the emulator does not answer
                              and a WRITE only whose ACK is held, so that seven held entries
                              leave one free. QPs 76 to 79 are torn down and QPs 80 to 82 set up
                              again over the APB, and no held ACK may ever leave. A WRITE only
                              on QP 90, just set up, then on QP 76, set up again, and on QP 80
                              must each be acknowledged within 13 cycles. QPs 83 to 89 then hold
                              ACKs in the same way while the peer ignores their requests, until
                              retry exhaustion moves all seven to ERROR. A WRITE only on QP 91,
                              just set up, and then on QP 83, set up again, must each be
                              acknowledged within 13 cycles.
   LR-07    +test=ordering    QP 210 is used, then pushed out of the cache by QP 211 and QPs 212
                              to 218. With tready low, SENDs on QPs 212 to 218 leave one ACK in
                              the transmit path and six in the queue, so two entries are free.
                              A CE-marked WRITE only on QP 210 is followed without an idle cycle
                              by a WRITE only on QP 211. The first must get its ACK and CNP, and
                              the second must be dropped. Sent again after tready rises, the
                              second must be acknowledged and delivered.
   LR-08    +test=ordering    QP 221 at EPSN 100. With tready low and three 1,024-byte WRITEs of
                              the emulator waiting, SENDs on QPs 212 to 214 and a WRITE last 100
                              on QP 221 make four owed ACKs. 40 cycles after tready rises the
                              first owed ACK has left, and a WRITE only 102 on QP 221 makes
                              NAK 101, which takes the freed entry. ACK 100 must leave first.
   LR-09    +test=ordering    In the LR-07 case, RX_DROPPED must rise by one for the dropped
                              request, read before and after tready rises. The full queue case
                              (SEND on QP 36, Section 4) checks the same.
   LR-10    +test=resets      Requests on QPs 70 to 73 keep deliveries on the link. rst_emu_n is
                              asserted at 50 offsets from 2.45 ns before to 2.45 ns after the
                              clk_emu edge that takes the END flit of a delivery, in steps of
                              100 ps, in FUNC_HI and again in FUNC_LO, with a quiet point after
                              each. A delivery whose END flit that edge took must not come again,
                              and any other must come again whole, exactly once.
   LR-11    none              Not run. The testbench drives one rst_emu_n to both ends of the
                              link, so the two ends always see the same edge.
   LR-12    none              Not run. The interface specification states that the notices are
                              lost, and which ones were in the FIFO cannot be seen at the ports
                              (Section 8).
   LR-13    +test=resets      The block spends its credits as in LR-04. Deliveries A and B of 31
                              flits on QPs 60 and 61 and the first two flits of C on QP 62 fill
                              the block's FIFO of 64 flits, and rst_core_n is pulsed. Request D
                              on QP 5 is accepted at edge 260. The emulator returns 62 credits,
                              so that A and B are sent, and rst_emu_n follows. The ERROR notice
                              of code 3 must come before any other flit, D exactly once, and C
                              never.
   LR-14    +test=resets      After a link reset the emulator returns its 64 credits from edge
                              2, and with returns then stopped the block must send exactly 64
                              flits. After a later link reset it returns them from edge 1. That
                              credit is lost, and the block must send exactly 63. The next link
                              reset, with credits from edge 2, restores 64.
   =======  ================  ===================================================================

Whether the cases reach the states that they aim at cannot be seen at the
ports. Each case was therefore run once against an input known to be wrong,
and Table 10 gives the first failure that each reported. The pre-fix RTL is
that of the parent of commit b196c20. The wrong programs, RTL copies and
testbench copies were made outside the repository and are not kept. That the
two verdicts of LR-07 come in consecutive cycles was seen only in a copy of
the pre-fix RTL that printed its verdicts.

.. table:: Table 10. Cases run against a wrong input

   =======  ==========================================  ==============================================
   Case     Wrong input                                 First failure reported
   =======  ==========================================  ==============================================
   LR-03    Program that expects the 96-byte frame's    unexpected delivery QP 7 PSN 0x007001 opcode
            padding in its delivery                     0x04 length 54
   LR-04    Program that expects the 160th request      QP 18 unexpected RNR NAK PSN 0x01201a
            accepted
   LR-04    Program that expects the 159th request      QP 17 unexpected ACK PSN 0x00031a
            refused
   LR-06    Pre-fix RTL, tear-down and set-up           QP 76 ACK PSN 0x04c001 left while READ PSN
                                                        0x04c000 (open)
   LR-06    Pre-fix RTL, retry exhaustion               not quiet after 60 us: deliveries(next QP 91
                                                        PSN 0x000700), and RX_DROPPED 1 for 0
   LR-07    Pre-fix RTL                                 QP 211 unexpected ACK PSN 0x0d3001, and the
                                                        CNP of QP 210 never sent
   LR-08    RTL copy whose queue picks the lowest       QP 221 ACK PSN 0x000064 after a response with
            index and keeps no order within a QP        PSN 0x000065
   LR-09    Pre-fix RTL                                 APB read 0x024: 0x00000001, expected
                                                        0x00000002
   LR-10    Testbench that takes a flit when            the block sent a flit without a credit, at
            rst_emu_n was high half a period before     the first offset before the edge
            the edge
   LR-13    Testbench that expects C again after the    delivery QP 5 PSN 0x005000 came with 1
            link reset                                  expected deliveries before it missing
   LR-14    Program and testbench that count the        block sent 63 flits on 64 credits
            credit at edge 1
   =======  ==========================================  ==============================================

The corrected Section 4.2 of the interface specification also settled what
the queue does with requests that are not in sequence. +test=ordering now
sends, behind eight owed ACKs, a repeated SEND on QP 21 and a SEND three PSNs
ahead on QP 23. Neither may be answered or counted, and QP 23 must stay
READY and accept its next request. With a program that answered both as if
the queue had room, the run failed with a missing ACK of QP 21 and SEQ_NAKS
read as 0 for 1. The repeated READ in the same queue state, and retry
exhaustion with a request in the transmit path, have cases of their own in
Section 11.

11 Cases of the later specification changes
============================================

Section 5.2 of the interface specification now cancels the outstanding READs
of a QP at its set-up, tear-down and change to ERROR, and Section 4.2 names
the repeated READ among the requests that are dropped while fewer than two
response entries are left. Table 11 gives the cases for these rules and for
a request in the transmit path at retry exhaustion (Section 8). They stand in
sign-off runs, because the list of twelve is full. +test=queue_full_drops and
+test=exhaust_in_path, which held the last two as runs outside that list,
are removed. Cycles are core cycles.

.. table:: Table 11. Cases of the later specification changes

   ===================  ================  ===================================================================
   Case                 Run               Stimulus and check
   ===================  ================  ===================================================================
   READ cancelled by    +test=reads       QPs 50 to 53 are set up by QP_SETUP flits and the counters are
   tear-down                              cleared. A READ of 64 bytes on QP 50 is delivered and left
                                          unanswered, and QP 50 is torn down over the APB 300 cycles later.
                                          A READ of 2,048 bytes on QP 51 follows and is answered by the
                                          emulator. Both responses must leave on mac_tx as handed, in PSN
                                          order, within 3,000 cycles.
   READ cancelled by    +test=reads       A READ on QP 52 is left unanswered in the same way, and QP 52 is
   set-up                                 set up again over the APB. READs of 64 bytes on QP 51 and on QP
                                          52, 4 cycles apart, are answered in that order, and each response
                                          must leave within 3,000 cycles. The record of QP 52 must read as
                                          the model, with READ 0. The emulator then hands a response to the
                                          cancelled READ of QP 52 while no READ is live. No frame may leave
                                          for it, and RX_DROPPED must read 1.
   READ cancelled by    +test=reads       With the retry delay at 4 ticks of 100 cycles, QP 53 has a READ
   retry exhaustion                       left unanswered and a SEND that its silent peer never
                                          acknowledges. After its ERROR notice of code 1, READs on QPs 51
                                          and 52 are answered as before. QP 53 must read STATE ERROR,
                                          RX_DROPPED must still read 1 and RETRY_FAILURES 1.
   Repeated READ on a   +test=ordering    In the queue case of QPs 21 and 23 (Section 10), the answered READ
   full queue                             of QP 22 is sent again 10 cycles after the SEND ahead of EPSN. It
                                          must be neither delivered nor answered, RX_DROPPED must rise by
                                          one, read before and after tready rises, and the record of QP 22
                                          must not change.
   Request in the       +test=replay      QP 92 repeats the retry exhaustion case of QP 45, with a retry
   transmit path at                       delay of 12 ticks of 100 cycles. After the sixth replay a 1,024-byte
   retry exhaustion                       WRITE of QP 44 and a new SEND of QP 92 are handed, and tready falls
                                          when the WRITE's last beat is offered, so that the SEND has been
                                          read for sending but has not started. No request of QP 92 may
                                          leave after its ERROR notice of code 1, and RETRY_FAILURES must
                                          read 1.
   ===================  ================  ===================================================================

Each case was run on the RTL of commit 547528f, which precedes these rules,
and the cancelled-READ checks also on programs cut down to one part. The
response to a cancelled READ was checked on the RTL of commit 7867867, which
follows the rules, with programs given a wrong expectation. Table 12 gives
the first failure that each run reported. The wrong and cut-down programs
were made outside the repository and are not kept. On the RTL of commit
7867867 both cut-down programs pass.

.. table:: Table 12. New cases run against the RTL before the fix or a wrong input

   ===================  ==========================================  ==============================================
   Case                 RTL and program                             First failure reported
   ===================  ==========================================  ==============================================
   Tear-down            547528f, +test=reads                        QP 51 read response 2 not sent within 3000
                                                                    cycles
   Set-up               547528f, program without the tear-down      QP 51 read response 1 not sent within 3000
                                                                    cycles
   Retry exhaustion     547528f, program with this part alone       QP 51 read response 1 not sent within 3000
                                                                    cycles
   Response to a        7867867, program that counts no discard     APB read 0x024: 0x00000001, expected
   cancelled READ                                                   0x00000000
   Response to a        7867867, program that expects the response  not quiet after 60 us: read-responses(QP 52)
   cancelled READ       on mac_tx
   Repeated READ        547528f, +test=ordering                     APB read 0x024: 0x00000001, expected
                                                                    0x00000002, then an unexpected delivery of
                                                                    QP 22 PSN 0x016000 opcode 0x0c
   Transmit path        547528f, +test=replay                       QP 92 sent request PSN 0x805c02 after its
                                                                    ERROR notice
   ===================  ==========================================  ==============================================

On the RTL of commit 547528f the other nine listed runs pass. In
+test=ordering later failures follow the first, because the repeated READ
that the design delivers stays outstanding and holds back the READ
responses of QPs 160 to 163.

On the RTL of commit 7867867 the twelve listed runs pass and +test=deadlock
fails as before (Section 7). Table 13 gives the simulated time of the changed
runs, before the new cases on the RTL of commit 547528f and with them on the
RTL of commit 7867867. The testbench was built by Verilator 5.046 at -O1 and each run took one thread,
one run after another. The twelve runs took 9.0 s together by wall clock,
and the project's simulation target took 27 s with the build and
+test=deadlock.

.. table:: Table 13. Simulated time of the changed runs

   ===================  ==============  ==============
   Run                  547528f         7867867
   ===================  ==============  ==============
   +test=reads          62 us           71 us
   +test=ordering       42 us           42 us
   +test=replay         69 us           83 us
   ===================  ==============  ==============

12 Cases of the deadline rule
=============================

Section 4.3 of the interface specification sets the deadline of a QP when one
of its requests leaves the block and when an ACK frees part of its chain, so
that time spent waiting behind mac_tx_tready is not charged. Table 14 gives
the three cases of +test=replay that hold requests of QPs 93 to 95 behind
tready for longer than a deadline could take. Each case sets the retry delay
to 4 ticks of 100 cycles. By Section 4.4 of the interface specification a
deadline set at any moment expires within four ticks and is found within one
sweep round after that, 1,168 cycles with a round of 768, so every hold lasts
at least 1,668 cycles. A deadline that
is charged for the wait has therefore passed before the record is read. The
record is read through QP_COMMAND while tready is still low, and RTRY, STATE
and the chain bit are compared. Cycles are core cycles.

.. table:: Table 14. Cases of the deadline rule

   ==============  ==  ===================================================================
   Case            QP  Stimulus and check
   ==============  ==  ===================================================================
   Short request   93  tready is held low and a SEND only of 16 bytes (one page) is
                       handed. 1,668 cycles after the block has returned the credits of
                       its flits, the record must read RTRY 0, STATE READY and a chain.
                       Once tready rises the SEND must leave once, with no replay.
   Long request    94  tready stays high until a frame has 512 bytes taken and then
                       falls. A SEND only of 1,000 bytes (four pages, 34 beats) is handed
                       and held at its 17th beat. Once that beat has waited 1,668 cycles
                       the record must read RTRY 0, STATE READY and a chain. Once tready
                       rises the SEND must finish, with no replay.
   Held replay     95  The peer is silent. A SEND only of 16 bytes is sent and tready
                       falls. 2,936 cycles later the deadline has passed once, and a
                       deadline set again when it was acted on would have passed a
                       second time, so the record must read RTRY 1. The peer then
                       answers and tready rises. The SEND must be sent again exactly
                       once, and the record must then read RTRY 0 and no chain.
   ==============  ==  ===================================================================

The cases were run on the RTL of commit 7867867, which the fix of this rule
follows. The long request passes there, so it was also run on a copy of that
RTL whose sweep charges a passed deadline while the oldest packet of the
chain has not left, and on a program that hands a SEND of 100 bytes, which
tready never holds in mid-frame. Table 15 gives the first failures that each
reported. The RTL copy and the wrong program were made outside the repository
and are not kept.

.. table:: Table 15. Cases of the deadline rule run against the RTL before the fix or a wrong input

   ==============  ==========================================  ==============================================
   Case            RTL and program                             First failure reported
   ==============  ==========================================  ==============================================
   Short request   7867867, +test=replay                       APB read 0x08c: 0x04e82000, expected
                                                               0x00080000 under mask 0x0018e000 (RTRY 1),
                                                               then QP 93 sent its chain again 1 times
   Long request    7867867, +test=replay                       none, the case passes
   Long request    Copy of 7867867 that charges a passed       APB read 0x08c: 0x03084000, expected
                   deadline before the oldest packet leaves,   0x00080000 under mask 0x0018e000 (RTRY 2),
                   +test=replay                                then QP 94 sent its chain again 1 times
   Long request    7867867, program with a SEND of 100 bytes   no beat on mac_tx held by tready for 1668
                                                               cycles within 20000 cycles
   Held replay     7867867, +test=replay                       APB read 0x08c: 0x04a84000, expected
                                                               0x00082000 under mask 0x0018e000 (RTRY 2),
                                                               then QP 95 sent its chain again 2 times
   ==============  ==========================================  ==============================================

The three cases add 8 us of simulated time to +test=replay, which now takes
91 us. On the RTL of commit 09aae74, which holds the fix of this rule, the
three cases and the twelve listed runs pass and +test=deadlock fails as
before. The twelve runs took 9.3 s together by
the simulator's wall times (project simulation target, Verilator 5.046 at
-O1, one run after another).

13 Cases of the outstanding-read table
======================================

The outstanding-read table keeps the QPN and the cancel mark of each of its
128 entries in flops beside the macro, and a cancelled READ leaves when it
would be the oldest (interface specification, Section 5.2). The cases of
Section 11 cancel a READ that is alone in the table or already the oldest, so
a mark written at the wrong entry was not seen. Table 16 gives the two cases
added to +test=reads. Every READ is of 64 bytes and is answered by one
response, and QPs are set up by QP_SETUP flits and set up again over the APB.

.. table:: Table 16. Cases of the outstanding-read table

   ===================  ==============  ===================================================================
   Case                 QPs             Stimulus and check
   ===================  ==============  ===================================================================
   Cancel sweep         54 to 56 live,  Eight rounds of 33 READs: a READ of a live QP, seven of one torn
                        57 to 60 torn   QP, and so on for the four torn QPs, with a live READ last. Once
                                        the last is delivered the four torn QPs are set up again, which
                                        cancels 28 READs that are neither the oldest nor the newest. The
                                        five live READs are then answered in order, and each response must
                                        leave within 3,000 cycles. A round moves the table by 33 entries,
                                        so over the eight rounds a cancelled READ stands at every entry,
                                        whatever the table's position at the start. A READ of QP 57 taken
                                        after its last set-up is then answered, QP 57 must read as the
                                        model and RX_DROPPED must read 0.
   Full table kept      180 to 185      The table is filled to 128 READs, one of a live QP and three of
   full                 live, 186 to    torn QPs in each group of four, and the torn QPs are set up again.
                        199 torn        The oldest live READ is then answered, the cancelled READs behind
                                        it leave, and as many new READs are taken and delivered before the
                                        next answer. Each new READ is therefore written while the READ 124
                                        entries older is still held. After 32 answers the new READs are
                                        answered in order. Every response must leave, and RX_DROPPED and
                                        RNR_NAKS must read 0. The case runs twice, the second time with
                                        the live READs of the fill moved by two entries, so that the two
                                        passes leave no entry offset without a cancelled READ.
   ===================  ==============  ===================================================================

The reference model counts the entries of its own outstanding-read table
toward the 128, cancelled READs included until they leave, and a cancelled
READ leaves as soon as it is the oldest entry. The READ field of a QP that is
torn down or in ERROR is not compared, since the specification leaves it
undefined. QPs 50 and 53 therefore need no set-up before the full table case.

The cases were run against copies of the RTL, made in the build folder and
not kept, in which the QPN and mark write of the table was changed as the
sign-off mutants 7 and 95 change it. In each copy the table's own assertions
were taken out, so that only the testbench could report the fault. Mutant 7
takes bit 2 of the write pointer as 1 in the compare for one entry, and
mutant 95 inverts the compare for one entry. The copies chose the entry at
run time, and Table 17 gives the first failures reported. The unchanged RTL
passes the same program.

.. table:: Table 17. Table cases run against changed copies of the RTL

   =========================================  ==============================================
   Copy                                       First failure reported
   =========================================  ==============================================
   Bit 2 as 1 for every entry                 QP 54 read response 2 not sent within 3000
                                              cycles
   Bit 2 as 1 for entry 6 (mutant 7)          delivery of QP 187 PSN 0x004004 never came
   Bit 2 as 1 for entry 0, 1, 2 or 3          QP 54 read response 14 (entry 0) or QP 55
                                              read response 6 not sent within 3000 cycles
   Compare inverted for every entry           QP 20 read response PSN 0x230001 differs from
                                              the packet handed (expected PSN 0x230000)
   Compare inverted for entry 74 (mutant 95)  QP 54 read response 4 not sent within 3000
                                              cycles
   Compare inverted for entry 0 to 6          QP 54 read response 14 (entry 0) or QP 55
                                              read response 6 not sent within 3000 cycles
   =========================================  ==============================================

With the cancel sweep alone, bit 2 taken as 1 for one entry failed for all 64
entries whose bit 2 is 0 and passed for the 64 others, among them entry 6.
For those entries the wrong write lands four entries on, which matters only
while 125 READs are held, and the full table case was added for them. A sweep
over every entry with both cases was not completed. Of the entries run before
it was stopped, entry 7 still passes with bit 2 taken as 1, so the full table
case does not reach every such entry.

The copy with every entry's compare inverted already fails in the first case
of +test=reads, and the check's mutant differs from it in one entry only. The
mutants check was then run with these cases in the whole sign-off run
signoff_6 (commit b9f71c1): it caught 7 and 95, and stands at 25 of 30
(83.3%) over all modules, one short of its bar, and 16 of 20 in control
logic. Of the other survivors of the draw over all modules, 3, 5, 12 and 22
keep their rows in Table 7, since no case of the interface specification
reaches the state in which they differ, and 9 is taken as equivalent at the
ports.

With these cases +test=reads takes 146 us of simulated time, against 71 us
before. The twelve listed runs pass, and +test=deadlock fails as before. They
took 12.5 s together by the simulator's wall times (project simulation target,
Verilator 5.046 at -O1, four build threads, one run after another) on a
machine that ran other jobs, and +test=reads alone took 2.2 s.

14 Cases of the transmit-path windows
=====================================

Three windows of the transmit path were found by reasoning (design review,
Section 5), and two more points concern the requester places and the
response queue. Table 18 gives the cases. All are in +test=tx_windows, the
first at its end. Cycles are core cycles at clk_hi, and a tick is 100 cycles
unless stated.

The sweep reads each QP's deadline once a period, which the ports do not
show. With a silent peer and a retry delay of 2 ticks, every read finds the
deadline passed, so each replay follows a read by a fixed latency and the
replays mark the period (512 cycles in this run). The testbench fails the
case when the three replays are not equally spaced or when the last beat is
not taken at the cycle asked.

.. table:: Table 18. Cases of the transmit-path windows

   =================  =====  ==================================================================
   Case               QP     Stimulus and check
   =================  =====  ==================================================================
   Timer before the   10     The peer is silent and the deadline sends a SEND only of 16 bytes
   sent event                (3 beats) again three times. tready then falls, the fourth replay
                             waits while its deadline passes, the peer is made to answer, and
                             tready rises so that the fourth replay's last beat is taken at an
                             offset from -24 to +2 cycles against the cycle at which the sixth
                             replay would have been taken. There must be exactly four
                             replays, RETRIES must read 4, and RTRY must read 0 after the ACK.
   Sent event after   11     A SEND only of 1,000 bytes is held by tready at its last beat.
   a set-up                  The QP is set up again with UPSN one past it, a SEND of 16 bytes
                             is handed, and tready rises 0 to 150 cycles after the set-up,
                             in steps of 10. The peer is silent, and the new SEND must be sent
                             again 300 to 1,368 cycles after its last beat (retry delay 4).
   READ response      12,    A READ of 2,048 bytes and a WRITE whose ACK is held. tready falls
   held at its end    13     for 40 cycles when the last response has 0 to 5 beats to go after
                             the offered one. The ACK must leave after the response's last
                             beat, and the testbench fails the case when no response was held.
                             QP 13 does the same with a sequence error, whose NAK replaces
                             the held ACK, at 0 and 2 beats.
   Fifth response     20 to  A retry delay of 31 ticks of 200 cycles. QP 20 has a chain of 32
   dropped            25,    packets, and QPs 21 to 25 have four each. An ACK of QP 20's chain
                      30 to  is followed by five responses, one each on QPs 21 to 25, three
                      35     cycles apart. The fifth must be dropped and RX_DROPPED must read 1.
                             A later ACK must then free QP 25's chain with no replay. On QPs
                             30 to 35 the second and fourth responses are NAKs (PSN), and no
                             later ACK comes, so QP 35's chain must be sent again at its
                             deadline and answered.
   ACK and CNP        40 to  tready is held low while a CE-marked SEND arrives on QP 40, then
   behind tready      43     with a SEND of QP 41 ahead of it, then with CE-marked SENDs on
                             QPs 40, 42 and 43. Every ACK and CNP must leave once tready rises,
                             and the counters must match what the testbench saw.
   =================  =====  ==================================================================

Table 19 gives the results with the programs written by the present
generator. The runs were made by the project's simulation target with
Verilator 5.046 at -O1, one run after another. Before the timer fix,
+test=tx_windows took 1.8 s and the failing +test=timer_window 2.3 s by the
simulator's wall times, and the thirteen listed runs 17.3 s together. On the
fixed RTL (two build threads) the fourteen listed runs, +test=timer_window
among them, pass and took 16.2 s together.

.. table:: Table 19. Results of the transmit-path cases

   ====================  ==================  ===============================================================
   Case                  Run                 Result
   ====================  ==================  ===============================================================
   Timer before the      +test=timer_window  Passes at all 27 offsets on the fixed RTL, with four replays
   sent event                                and RETRIES 4 at each (2.1 s). Before the fix it failed at
                                             offsets -16 and -15. At -16 the fourth replay's last beat was
                                             taken at cycle 42,267 and a fifth replay started 14 cycles
                                             later, reported as "QP 10 sent its chain again 5 times, at
                                             most 4 expected" at 42,555 ns and "APB read 0x044:
                                             0x00000005, expected 0x00000004".
   Sent event after a    +test=tx_windows    Passes. The replays follow the new SEND's last beat by 575 to
   set-up                                    713 cycles. The old request's sent event cannot come after the
                                             new chain's first send, because mac_tx sends one frame at a
                                             time, so the window was not reached.
   READ response held    +test=tx_windows    Passes at every offset. No ACK or NAK left before the last
   at its end                                beat of the READ's last response.
   Fifth response        +test=tx_windows    Passes in both forms.
   dropped
   ACK and CNP behind    +test=tx_windows    Passes in the three forms. Each ACK left ahead of its CNP, by
   tready                                    the testbench's trace.
   ====================  ==================  ===============================================================

The new checks were run on wrong programs written in the build folder and not
kept. A hold point of 40 beats, which a 1,024-byte response never reaches,
failed with "0 of 1 READ responses held at their end within 20000 cycles". A
stale ACK in place of QP 20's, so that no walk holds the places, failed with
"APB read 0x024: 0x00000000, expected 0x00000001". While the release was
first placed, the check of the last beat's cycle reported each offset missed
by one cycle ("last beat -5 cycles after the sweep visit, -6 asked").

15 Cases of the transmit page grants
====================================

The emulator model takes transmit pages by the grants of the interface
specification (Section 5.1), as Section 1 describes, so every run also
exercises the grants. For the check of Table 3 the testbench keeps its own
count of the pages that the block holds. It is a lower bound. A packet counts
from its PACKET flit until the first sign that the block has freed it, which
is one of the following:

* for a request, READs included, the first beat of a response frame from
  the fabric (ACK, NAK, RNR NAK or READ response) for its QP with a PSN at or
  past its own
* for a READ response, the end of its frame on mac_tx
* an ERROR notice of code 1 or 2 for its QP, a QP_SETUP flit for its QP, or
  a set-up or tear-down of its QP through QP_COMMAND
* the assertion of rst_core_n, for every packet

Packets that the program expects to be discarded, aborted packets and packets
handed between rst_core_n and its ERROR notice are not counted at all. A
packet cut by rst_emu_n leaves the count, since the block drops it, and is
charged again when it is sent again. Because the block may free a retry
exhausted chain before its ERROR notice arrives, a request-class excess fails
only when it outlasts the next 100 flits from the block. A response-class
excess fails when it outlasts 64 clk_emu cycles. At a quiet point any excess
fails at once.

15.1 Cases
----------

Table 20 lists the cases that were added or changed for the grants. The
retry delay is the reset value unless the case names another.

.. table:: Table 20. Cases of the transmit page grants

   ===================  ==============  ===================================================================
   Case                 QPs             Stimulus and check
   ===================  ==============  ===================================================================
   Full tables          120 writer,     The peer is silent on QP 120, and the emulator hands 1,024-byte
   (+test=deadlock)     121 reader      WRITEs until ten hold 50 of the 54 request credits. An eleventh
                                        must wait in the emulator. Six READs of 2,048 bytes then arrive on
                                        QP 121, and their twelve 5-page responses must all leave within
                                        20,000 cycles through the 10 response credits while the WRITE
                                        still waits. The peer is then released, and the credits must read
                                        54 and 10 within 20 us of the quiet point.
   Link reset with      122, 123        24 WRITEs of 1,024 bytes on two QPs and the four responses of a
   credits flowing      writers, 121    4,096-byte READ, handed in turn, with rst_emu_n 600 clk_emu
   (+test=deadlock)     reader, 150     cycles later. GRANT flits in the block's FIFO are lost. The RESUME
                        set-up probe    must be the first flit after the reset, taken at edge 4, every
                                        packet must be sent and acknowledged, and the credits must come
                                        back to exactly 54 and 10.
   Packet cut by        127 writer,     Section 16.2. The END of a packet from the emulator never comes,
   rst_emu_n            121 reader,     and rst_emu_n follows once the block has counted its pages. The
   (+test=deadlock)     150 set-up      credits must come back to exactly 54 and 10.
                        probe
   Core reset with      124, 125        32 SENDs of 64 bytes are queued, and rst_core_n comes 300 cycles
   stale packets        writers, 126    later. The emulator holds its queue during the reset and hands it
   (+test=deadlock)                     after the release on its old credits until the ERROR notice
                                        arrives. Those packets and the ones granted after the RESUME are
                                        taken and discarded with ERROR notices of code 2, and nothing of
                                        them may leave. The credits must come back to 54 and 10. After
                                        a set-up, QPs 124 and 125 must send twelve WRITEs and QP 126
                                        must take twelve SENDs from the fabric.
   New epoch with       128 writer,     The emulator withholds its credits to the block while QP 129
   GRANTs in the FIFO   129 receiver    takes a 1,024-byte WRITE from the fabric, whose 66 flits outlast
   (+test=deadlock)                     the block's 64 credits. Four 1,024-byte WRITEs are then handed
                                        on QP 128 and acknowledged, so that their GRANTs queue behind
                                        the delivery. 3,000 cycles later the emulator begins a new epoch
                                        between messages and sends its RESUME, and 500 cycles after that
                                        the credits are released. At least one GRANT of the old epoch
                                        must be dropped, and the credits must read 54 and 10.
   Joint reset          130 to 135      Section 18.1, one QP for each of six variants.
   (+test=deadlock)
   Deadlock             110             Section 3 (SR-04).
   (+test=deadlock)
   Transmit window      28 and 29,      Eight 1,024-byte WRITEs and the two responses of a 2,048-byte
   (+test=workload)     26 reader       READ, handed in turn, take 40 request and all 10 response pages
                                        while tready is low. They must leave at one beat a cycle.
   64-page burst        47              Section 2. A further WRITE must wait for credits and leave once
   (reads, replay,                      tready rises.
   ack_request)
   Replay from freed    48, 49, 71      Section 3 (SR-03).
   pages
   (+test=replay)
   ===================  ==============  ===================================================================

The mixed traffic asked of the workload run is placed in its transmit
window. Emulator requests during the receive windows would put the peer's
ACKs between the window's frames and lower the receive figures, which count
the window's own beats only.

15.2 Results on the RTL with page grants
----------------------------------------

Table 21 gives the result of every run on the RTL with page grants (commit
609b840), built by Verilator 5.046 at -O1 with the testbench of this section.
The runs were made two at a time, one thread each, and the wall times are the
simulator's own. The fourteen runs took 14.1 s of wall time together and
701 us of simulated time.

.. table:: Table 21. Results on the RTL with page grants

   ======================  ======  =========  ==========  ======================================================
   Run                     Result  Wall time  Simulated   Notes
   ======================  ======  =========  ==========  ======================================================
   +test=workload          pass    2.73 s     114 us      73 GRANT flits. Figures in Table 22.
   +test=errors            pass    0.86 s     31 us
   +test=reads             pass    3.29 s     146 us      614 GRANT flits.
   +test=replay            pass    1.55 s     91 us
   +test=ack_request       pass    0.87 s     38 us       224 GRANT flits for the 64 KB WRITE.
   +test=ordering          pass    0.70 s     42 us
   +test=registers         pass    0.18 s     8 us
   +test=rst_core          pass    0.36 s     20 us       Five RESUME flits: two at power-up, one for each
                                                          of two core resets and one for the link reset.
   +test=rst_emu           pass    1.75 s     105 us      107 RESUME flits, two at power-up and one for each
                                                          of the 105 link resets.
   +test=rst_ft            pass    0.09 s     4 us
   +test=rst_apb           pass    0.41 s     23 us
   +test=clock_switch      pass    0.43 s     28 us
   +test=deadlock          pass    0.14 s     9 us        The read response left within 2,000 cycles while a
                                                          WRITE waited with 3 request credits left.
   +test=grants            pass    0.72 s     42 us       One stale packet was handed after the core reset and
                                                          before its ERROR notice, and 26 ERROR notices of
                                                          code 2 came back.
   ======================  ======  =========  ==========  ======================================================

Table 22 gives the figures of +test=workload on the same build. They are
those of Table 6.

.. table:: Table 22. Figures from +test=workload on the RTL with page grants

   ===========================  =======
   Figure                       Value
   ===========================  =======
   hi_rx_beats_per_cycle        1.000
   lo_rx_beats_per_cycle        1.000
   hi_tx_beats_per_cycle        1.000
   lo_tx_beats_per_cycle        1.000
   hi_rx_cycles_per_packet      3.000
   lo_rx_cycles_per_packet      3.000
   ack_latency_cycles           13
   ===========================  =======

The transmit window took 349 beats in 349 cycles in both modes.

15.3 Runs against wrong inputs
------------------------------

The same testbench was built against the RTL of commit ddda059, which has no
page grants. Every run failed and none reached the watchdog. The block never
grants, so the emulator's first packet waits, and most runs report the quiet
point that is not reached, for example in +test=workload::

   ERROR 71262.637 ns: not quiet after 60 us: emulator-queue(page credits 0 and 0)
   response(QP 26 kind 0 PSN 0x01a002) uncovered-responses(1) read-responses(QP 26)

+test=deadlock reported "QP 110 read response 1 not sent within 2000 cycles"
and +test=rst_core "QP 66 request PSN 0x804201 not sent within 20000 cycles".
+test=errors and +test=registers, in which no handed packet must leave,
failed only at the check of the credits at the end of the run ("page credits
0 and 0 after 100000 ns, expected 54 and 10"), and +test=grants at the same
check after its set-up.

The checks were also run against copies of the RTL with page grants, made in
the build folder and not kept, each with one change. Table 23 gives the first
failure that +test=grants, +test=rst_emu, +test=deadlock and +test=workload
reported.

.. table:: Table 23. Grant checks run against changed copies of the RTL

   ==========================================  ====================================================
   Copy                                        First failure reported
   ==========================================  ====================================================
   Request pool of 55 pages                    first GRANT after power-up carries 55 and 10
                                               pages, expected 54 and 10 (all four runs)
   Granted counts kept at a RESUME             grants: page credits 5 and 10 after 20000 ns,
                                               expected 54 and 10. rst_emu: not quiet after
                                               60 us. deadlock and workload pass, having no link
                                               reset.
   Grants not stopped by rst_emu_n             grants: request page credits reach 55 after a GRANT,
                                               over the pool of 54. rst_emu: the same with 56.
                                               deadlock and workload pass.
   Held response pages left out of the         response page credits 10 plus 5 pages held in the
   response grants                             block exceed the pool of 10 (5 plus 10 in grants),
                                               in all four runs
   Held request pages left out of the          grants: no request packet waits for pages after
   request grants                              20000 ns. workload: request page credits 54 plus
                                               2 pages held in the block exceed the pool of 54.
                                               deadlock: an unexpected ERROR notice of code 1 for
                                               QP 110, since every WRITE was taken and the silent
                                               peer let the retries run out. rst_emu passes.
   ==========================================  ====================================================

Before the response-class excess was given its own limit of 64 clk_emu
cycles, it shared the limit of 100 flits, and the copy that leaves held
response pages out passed all four runs, because each over-grant lasted only
until the responses left.

15.4 Limits of these cases
--------------------------

The count of held pages is a lower bound, so an over-grant that is shorter
than the limits above, or one that an ACK dropped by the block hides, is not
seen. GRANT flits lost at rst_emu_n are not observed one by one, and only
the credits' return to exactly 54 and 10 shows that the RESUME took them
back. Only one stale packet reached the block between the core reset and its
ERROR notice, because the notice arrived about 90 ns after the release. A
RESUME that waits in the FIFO across a second reset, which the interface
specification's count of owed RESUMEs covered, is reached only where the
existing reset runs happen to place one. Two blocks with two emulators are
not simulated.

16 Merged runs
==============

The sign-off design check accepts at most 12 bench runs, and the runs of the
page-grant testbench and of the transmit-path cases came to 16 together.
Programs of a kind were therefore joined into one run each, and every case
and check was kept. The generator writes each former program as a section of
the joined one, in the order of Table 24. The sections use disjoint QPs.
Between sections the time base and timeout are written back to their reset
values and the counters are cleared, so that each section finds the register
values that its former run had after power-up.

.. table:: Table 24. Joined runs

   ==================  ==========================================================  ==========================
   Run                 Sections, in order                                          Former runs
   ==================  ==========================================================  ==========================
   +test=resets        rst_core_n, rst_ft_n, presetn in FUNC_LO, rst_emu_n         rst_core, rst_ft,
                                                                                   rst_apb, rst_emu
   +test=tx_windows    Transmit-path windows, then the timer window at 27 offsets  tx_windows, timer_window
   +test=deadlock      Deadlock case, then the grant cases, with the cut packet    deadlock, grants
                       (Section 16.2) between the link reset and the core reset
   ==================  ==========================================================  ==========================

rst_core_n comes first in +test=resets because it clears every QP record. The
presetn section switches to FUNC_LO, and presetn returns the clock select to
clk_hi, so the rst_emu_n section starts in FUNC_HI as before and ends in
FUNC_LO after its second sweep. The grant cases run with the reset values of
the time base and timeout, as in their former run, and not with the short
retry delay of the deadlock case.

16.1 Results of the joined runs
-------------------------------

Table 25 gives the result of every run on the RTL of commit 887d43e, which
holds the page grants and the QP unit fix, with the testbench and programs
of this section. The runs were made one after another by the project's
simulation target, with the testbench built by Verilator 5.046 at -O1 on two
build threads. Wall times are the simulator's own. The eleven runs took
14.97 s of wall time together, and the longest run took 3.36 s.

.. table:: Table 25. Results of the joined runs

   ======================  ======  =========  ==========  ======================================================
   Run                     Result  Wall time  Simulated   Notes
   ======================  ======  =========  ==========  ======================================================
   +test=workload          pass    2.19 s     114 us      73 GRANT flits. Figures as in Table 6.
   +test=errors            pass    0.53 s     31 us
   +test=reads             pass    2.41 s     145 us      614 GRANT flits.
   +test=replay            pass    1.43 s     91 us
   +test=ack_request       pass    0.62 s     38 us
   +test=ordering          pass    0.69 s     42 us
   +test=registers         pass    0.14 s     8 us
   +test=resets            pass    2.28 s     154 us      110 RESUME flits. The block spent 63 credits after a
                                                          first credit at edge 1, and 64 in the four other
                                                          counts. 100 link resets placed against END flits.
   +test=clock_switch      pass    0.48 s     28 us
   +test=tx_windows        pass    3.36 s     217 us      Four replays and RETRIES 4 at each of the 27 offsets
                                                          of the timer window.
   +test=deadlock          pass    0.84 s     53 us       Five packets cut by rst_emu_n, four of them by the new
                                                          case. 206 GRANT and 8 RESUME flits, and 26 ERROR
                                                          notices of code 2.
   ======================  ======  =========  ==========  ======================================================

The sign-off design check passed 14 of 14 items, among them "11 runs (at
most 12)", and the sign-off bench check passed 18 of 18 items, with 14.9 s
of simulation.

16.2 Packet cut by a link reset
-------------------------------

rst_emu_n drops a message that the emulator had written in part, and when the
core side had begun to read it, the bridge ends it with an aborted END. The
block counted the packet's pages at its PACKET flit, so the pages that no
data reached must be given back to the held count. Otherwise the grantable
count stays low for good, because a RESUME clears only the granted counts.

In this case the emulator hands a packet and holds back its remaining flits
after a given number of them, so that its END never comes. The testbench
waits until the emulator has all 64 link credits back, which shows that the
block has read the PACKET flit and every flit sent, waits 8 more clk_emu
cycles, and asserts rst_emu_n as in the other link resets. The emulator
sends the packet again whole after its RESUME, the packet must leave once,
and the credits must read exactly 54 and 10 at the quiet point that follows.
Table 26 gives the cut points. A page is 256 bytes, or 16 data flits.

.. table:: Table 26. Cut points

   ================================  ===========  ============  =====================
   Packet                            Flits sent   Pages taken   Pages to give back
   ================================  ===========  ============  =====================
   WRITE of 1,024 bytes, 71 flits    1            1             4
   WRITE of 1,024 bytes, 71 flits    41           3             2
   WRITE of 1,024 bytes, 71 flits    70           5             0
   READ response of 1,024 bytes,     21           2             3
   70 flits, on QP 121
   ================================  ===========  ============  =====================

The case was run against two copies of the RTL in the build folder, not
kept, in which the give-back of rtl/tsa_staging.sv (writer_pages_q less
writer_taken_q, taken off the held count when the writer releases a cut
packet) was removed. A program that holds only this case, written in the
build folder, passes on the RTL of commit 887d43e. Table 27 gives what each
copy reported.

.. table:: Table 27. Cut packet against changed copies of the RTL

   ==================================  ===================  =====================================================
   Copy                                Program              Failure reported
   ==================================  ===================  =====================================================
   Give-back removed                   This case alone      The design's own assertion "held pages differ from
                                                            the free list" at 1,639 ns, after the first cut.
   Give-back and that assertion        This case alone      "page credits 50 and 10 after 20000 ns, expected 54
   removed                                                  and 10" after the first cut, then 48 and 10, 48 and
                                                            10, and 48 and 7 after the others. BENCH FAIL.
   Give-back and that assertion        +test=deadlock       51 and 10 after the link reset with credits flowing,
   removed                                                  then 47 and 10, 45 and 10, 45 and 10, and 45 and 7
                                                            after the four cuts. BENCH FAIL.
   Give-back and that assertion        Former grants        51 and 10 after the link reset with credits flowing.
   removed                             program              BENCH FAIL.
   ==================================  ===================  =====================================================

The former grants program also fails on that copy, because its link reset
happened to fall after 32 of a WRITE's 71 flits. That placing came from the
timing of the traffic and reached the request class only. The new case
places its cuts and reaches the response class and a cut with nothing to
give back. The former +test=rst_emu program passes on that copy, since its
two cuts fell on 31-flit packets of 2 pages after 28 and 30 flits, with
every page already taken.

The hold of the emulator was also run with a cut point of 200 flits, past
the end of a 71-flit packet, and failed with "no packet held back after 200
of its flits within 20000 ns (emulator credits 64)".

16.3 Limits of the joined runs and the cut case
-----------------------------------------------

A joined run starts from power-up once, so the power-up checks (the ERROR
notice of code 3 and the first GRANT of 54 and 10) are made once for each
joined run rather than once for each former one, and a section after the
first starts from the state that the sections before it left. The cut case
sees the give-back only through the credits at the quiet point. A give-back
that is too large would show as a GRANT over the pool, which no changed copy
was run to show. The cut after 70 flits has nothing to give back, so on the
copies above it changed no count and could not fail alone.

17 Synchronizer and record-macro checks and mutant proofs
=========================================================

17.1 Synchronizer unit bench and record check
---------------------------------------------

The synchronizer checks hold every synchronizer to the depth and edge that
the plan gives for its crossings (Section 7). They run in a unit testbench of
the three wrappers, ``sync_unit_tb`` in tb/sync_unit_tb.sv, and no longer in
``tsa_tb``, because the sign-off command's design check does not allow the
sign-off bench to reach inside the design. ``make sync-check`` runs the unit
bench for eight seeds, and every seed must pass.

The unit bench instantiates tsa_sync (WIDTH 4), tsa_clock_sync and
tsa_reset_sync directly. tsa_sync and tsa_reset_sync are clocked at 1.0 ns,
and tsa_clock_sync at 1.6 ns. The data of tsa_sync changes at random rising
edges of the 1.6 ns clock, the input of tsa_clock_sync at random rising edges
of the 1.0 ns clock, and reset_n at rising edges of a 5.0 ns clock, low for
one to three and high for one to four of its cycles. scan_mode is high
through the third quarter of the run. Each clock starts after a delay drawn
between 0.1 ns and 0.1 ns plus its period, in steps of 1 ps, and every draw
follows the ``+seed`` plusarg. A run lasts 4,000 ns.

The checkers come from tb/tsa_sync_checks.sv. The depth checks are
instantiated beside the wrappers, and the stage check is bound to the two
flip-flop cells by the unit bench, where it judges only the cells named
u_stage2. Every checker counts the edges it judged and its errors. The bench
prints its pass line only when every count of judged edges is above zero,
at least one release was judged and no check found an error. The script
(scripts/sync_check.py) also fails a seed on a non-zero exit or a missing
pass line. Table 28 lists the checks.

.. table:: Table 28. Synchronizer and record checks

   =====================  ==========================  =================================================
   Check                  Attached to                 Fails when
   =====================  ==========================  =================================================
   tsa_sync_depth_check   tsa_sync, tsa_clock_sync    the output differs from the input of two active
                          in the unit bench           edges before (rising for tsa_sync, falling for
                                                      tsa_clock_sync), from the third edge on
   tsa_reset_depth_check  tsa_reset_sync in the unit  reset is not released at the second rising edge
                          bench                       after reset_n rises, or is still low 1 ps after
                                                      reset_n falls (scan_mode 0)
   tsa_stage_check        DFFHQNx1_ASAP7_75t_SL,      D of a cell named u_stage2 changes between two
                          DFFLQNx1_ASAP7_75t_SL in    active edges of its own CLK
                          the unit bench
   Record access rule     fakeram_256x64 model        a non-zero word is written at an address that was
                                                      not read since its last write
   =====================  ==========================  =================================================

The record access rule of the QP record macros, which the plan gives with the
miss budget (Section 9.3), is checked inside the macro model
models/fakeram_256x64.v, which serves only the two record macros. It runs in
every simulation of that model, the runs of ``tsa_tb`` included, without
reaching into the design. It was not rerun for this section.

Run sc1 is ``make sync-check`` on the RTL, and run sc2 is
``make sync-check-case``, which builds the unit bench for seeds 1 and 2
against two faulty copies of the wrappers written into the build folder by
tests/cases/sync_mutants_gen.py. The target passes only when both copies
fail with the message of their check. Run sc3 builds the unit bench, for seeds
1 and 2, against two more copies changed in the build folder and not kept.
Table 29 gives the results. For the faulty copies it gives the failures of
seed 1, and seed 2 failed in the same checks.

.. table:: Table 29. Unit bench runs

   ===  ===============================================  ============================================================
   Run  Design                                           Result
   ===  ===============================================  ============================================================
   sc1  RTL, seeds 1 to 8                                all pass. Per seed, 3,997 or 3,998 edges of tsa_sync and
                                                         2,497 falling edges of tsa_clock_sync judged, 2,085 to
                                                         2,265 edges of tsa_reset_sync with 131 to 137 releases,
                                                         and 131 to 137 assertions of reset_n, all without error
   sc2  tsa_sync with u_stage2 on the falling edge       fail. The depth check failed at 1,256 of 3,997 edges, first
                                                         "output 6 is not the input of 2 rising edges before (8)",
                                                         and the stage checks of the four u_stage2 cells at 626 to
                                                         700 edges each
   sc2  tsa_reset_sync without u_stage2                  fail. "reset is 0 after 1 rising edges since release
                                                         (release after 2)" at 132 of 2,265 edges
   sc3  tsa_clock_sync with u_stage2 on the rising edge  fail. The depth check failed at 990 of 2,497 edges, first
                                                         "output 1 is not the input of 2 falling edges before (0)",
                                                         and the stage check of u_stage2 at 991 edges
   sc3  tsa_reset_sync, u_stage2 without its             fail. "reset_n is low but reset is x" at all 132
        asynchronous set                                 assertions of reset_n
   ===  ===============================================  ============================================================

A run of the unit bench cut to 1 ns judged no edge and failed in every
check. The eight seeds of run sc1 took 0.66 s together.

Before this change the same checkers were bound into ``tsa_tb``, and Section
17.3 gives what they found in the mutants check. With the synchronizer checks out
of the sign-off bench, the stage check no longer sees the synchronizers
inside the block, such as u_emu_bridge.u_rx_writer_sync, so mutant 9 of the
mutants check is no longer caught by it. The bound record check failed 7 of
the 12 runs of ``tsa_tb`` with the write enable of u_record_low stuck at 1
(mutant 22). The rule in the macro model was not run against that fault.

17.2 Mutant proofs
------------------

scripts/mutant_equivalence.py applies one mutation to a copy of its file,
flattens the original and the copy at the mutation's scope with Yosys, and
joins them in a miter (``miter -equiv``) whose outputs must agree in every
step. SymbiYosys then proves the miter with ABC's PDR engine in multiclock
mode, where every clock is a free input, so all orders of edges are covered.
Every register starts at zero. The resets are held active at the start for
three rounds, in each of which every clock of the scope toggles at least four
times, and scan_mode is held at 0. After that the resets are free inputs. A
verdict other than a proof, including a time-out, is a failure of the script.
Where macros are cut, their read data become inputs shared by both copies and
their pins become compared outputs, so a proof still holds for any contents.
The control mutant is a stuck term of the switch status that shows only after
a completed switch to clk_lo, and the script must fail on it.

Run it from the repository root, with the mutants to prove::

   python3 scripts/mutant_equivalence.py 12 12-long 5-cut control --out build/mutant_equivalence

Table 30 gives the results on the present RTL, each with the time limit of its
run.

.. table:: Table 30. Mutant proofs

   =======  ================  ==================================  ==============================================
   Mutant   Scope             Assumptions                         Result
   =======  ================  ==================================  ==============================================
   12       tsa_clocks        reset at start, then any presetn    different: counterexample in 1 s
   12-long  tsa_clocks        every presetn assertion held for    equivalent: proved in 1 s
                              three rounds
   5        tsa_resets with   reset at start, then any            undecided: no answer within 1,800 s
            tsa_emu_bridge    rst_core_n and rst_emu_n
   5-cut    as 5, the four    as 5                                undecided: no answer within 1,200 s
            FIFO macros cut
   control  tsa_clocks        as 12-long                          different: counterexample in 1 s
   3        (top level)       none                                not run
   =======  ================  ==================================  ==============================================

Mutant 12 is not equivalent. Its counterexample asserts presetn for less than
one clk_hi cycle while a switch to clk_lo is granted and the grant is already
inside the clk_lo enable synchronizer. lo_enable then rises after the reset,
and lo_seen rises at the clk_hi edge at which hi_enable comes back on. In that
state the mutant reports the switch as settled and the design does not. The
same trace has both mux enables high together for about a clk_hi cycle, which is
a weakness of the mux under a short APB reset, not only of the test. The
interface specification gives no least width for presetn. With every
assertion of presetn held for three rounds the mutant is proved equivalent.
No case was added for it, because the difference lasts one clk_hi cycle of
SWITCHING, which the APB side sees only through a two-stage synchronizer.

Mutant 5 is neither proved nor refuted. PDR reached frame 43 with the macros
cut and gave no verdict in either run, so the mutant stays a survivor, and its
reasoning in Table 7 is still unproved.

Mutant 3 drives an output of tsa_resp_gen that only tsa_qp_unit reads, so its
smallest scope is the top level with all eleven macros. That proof was not
tried.

17.3 Mutants check
------------------

The sign-off command's mutants check was run alone on the working tree before
the bound checks and random phases were added (run so1) and after them (run
so2), each with two cores, taking 1,146 s and 1,144 s. Its runs start every
register and memory at random values. Table 31 gives the figures.

.. table:: Table 31. Mutants check before and after the bound checks

   ========================  ==================  ==================  ====
   Draw                      so1                 so2                 Bar
   ========================  ==================  ==================  ====
   All modules               25 of 30 (83.3%)    27 of 30 (90.0%)    85%
   Control logic             16 of 20 (80.0%)    16 of 20 (80.0%)    70%
   ========================  ==================  ==================  ====

In so2, mutant 9 fails +test=rst_ft in the stage check of
u_emu_bridge.u_rx_writer_sync.g_bit[0].u_stage2, and mutant 22 fails it in
the record check of u_record_low, which found a word of random start data
written at address 80. The draw was the same in both runs, and mutant 24 was
replaced as proved equivalent in both. Mutants 3, 5 and 12 survive over all
modules, and 93, 103, 106 and 107 in control logic, as in so1.

18 Grant epochs
===============

The RTL with numbered grant epochs replaces the block's count of owed RESUMEs
by the epoch numbers of the interface specification (Section 5.1). The
emulator model follows it as Section 1 describes, and its earlier rule of
dropping every GRANT while a RESUME is owed is removed. Two cases were added
to +test=deadlock after the core reset with stale packets, so the bench keeps
its 11 runs. The first begins a new epoch while GRANTs of the old one wait in
the block's FIFO (Table 20). The second is the joint reset below.

18.1 Joint reset
----------------

The joint reset is the sequence of finding GR-01 in the tsa design review
(Table 5). The emulator hands a 1,024-byte WRITE and holds back the rest of
it after 10 of its 71 flits. rst_core_n is asserted alone, and its ERROR
notice of code 3 arrives while the packet is held, so the RESUME of the epoch
that the notice begins waits behind the packet. 2,000 cycles later rst_core_n
and rst_emu_n fall in the same time step. The core is released after 30 ns
and the link after 600 ns. The emulator drops the held packet, whose QP the
core reset clears, and the link reset begins a second epoch before the first
RESUME is sent. After the link release the ERROR notice of the joint reset
begins a third. The phase fails when no packet is held or no RESUME waits at
the joint reset. The edge-260 probe of the core reset and the checks of the
first credit and first flit after the link release are made as for each reset
alone, and the credits must read exactly 54 and 10 at the quiet point that
follows.

Table 32 lists the six variants. In the first three one RESUME covers the
epochs of the first ERROR notice and of the link reset, and in the last three
each epoch gets its own. The spacing is the least number of clk_emu cycles
from one RESUME to the next. The epochs and the GRANT flits are those of the
run of Section 18.2.

.. table:: Table 32. Variants of the joint reset

   ===  ==============  ========  ===============  =================================================
   QP   First two       Spacing   RESUME epochs    GRANT flits of 54 and 10 pages
        epochs
   ===  ==============  ========  ===============  =================================================
   130  one RESUME      0         11, 12           epoch 11 dropped, epoch 12 added
   131  one RESUME      8         14, 15           epoch 14 dropped, epoch 15 added
   132  one RESUME      16        17, 18           epoch 17 dropped, epoch 18 added
   133  one each        0         19, 20, 21       epochs 19 and 20 dropped, epoch 21 added
   134  one each        8         22, 23, 24       epochs 22 and 23 dropped, epoch 24 added
   135  one each        16        25, 26, 27       epochs 25 and 26 dropped, epoch 27 added
   ===  ==============  ========  ===============  =================================================

18.2 Results on the RTL with numbered grant epochs
--------------------------------------------------

Table 33 gives the result of every run on the RTL with numbered grant epochs,
which changes the bridge, engine, staging, reissue and top-level files of
commit 2e9311c and was not yet committed when these runs were made. The
testbench and programs are those of this section, built by Verilator 5.046
at -O1 on two build threads. The runs were made two at a time, one thread
each, and the wall times are the simulator's own. The eleven runs took
18.8 s of wall time together, and the longest run took 3.69 s. The machine
was shared with other jobs, and an earlier run on the same RTL, before the
last change to the joint-reset phase check, took 15.1 s.

.. table:: Table 33. Results on the RTL with numbered grant epochs

   ======================  ======  =========  ==========  ======================================================
   Run                     Result  Wall time  Simulated   Notes
   ======================  ======  =========  ==========  ======================================================
   +test=workload          pass    2.46 s     114 us      74 GRANT flits.
   +test=errors            pass    0.51 s     31 us
   +test=reads             pass    2.43 s     145 us      615 GRANT flits.
   +test=replay            pass    1.48 s     91 us
   +test=ack_request       pass    0.76 s     38 us
   +test=ordering          pass    0.72 s     42 us
   +test=registers         pass    0.16 s     8 us
   +test=resets            pass    3.56 s     154 us      110 RESUME flits.
   +test=clock_switch      pass    0.46 s     28 us
   +test=tx_windows        pass    3.69 s     217 us
   +test=deadlock          pass    1.58 s     87 us       231 GRANT flits, 18 of them dropped, and 24 RESUME
                                                          flits. 8 GRANTs of the old epoch dropped in the new
                                                          epoch case.
   ======================  ======  =========  ==========  ======================================================

In every run the emulator sends RESUMEs of epochs 1 and 2 at power-up, the
block answers each with a GRANT of 54 and 10 pages, and the first is dropped.

18.3 Runs against wrong inputs
------------------------------

The testbench of this section was built against the RTL of commit 2e9311c,
which restarts the grants by its count of owed RESUMEs and sends GRANT flits
without an epoch. Every run failed at 133.6 ns with "GRANT of 54 and 10 pages
carries epoch 0, which no RESUME has carried", and the emulator then waited
for credits that never came. +test=deadlock reported "QP 110 read response 1
not sent within 2000 cycles" and ended after three quiet points were missed
at 569 us, before its grant cases were reached. The joint reset therefore
cannot be shown to fail on that RTL alone, because no run gets past
power-up.

The cases were also run against changed copies, made in the build folder and
not kept. Table 34 gives the first failure of +test=deadlock, and of
+test=resets where it was run.

.. table:: Table 34. Epoch cases against changed copies

   ==========================================  ====================================================
   Copy                                        Result
   ==========================================  ====================================================
   RTL with epochs, but restarted by the       deadlock passes, with 223 GRANT flits of which 10
   owed count of commit 2e9311c                were dropped. Section 18.4.
   Testbench whose emulator adds every         "request page credits reach 108 after a GRANT, over
   GRANT                                       the pool of 54" at 133.6 ns (power-up)
   The same, adding every GRANT from 56 us     "request page credits reach 74" at 57,273.6 ns in
                                               the new epoch case
   The same, adding every GRANT from 60 us     "request page credits reach 108" and "response page
                                               credits reach 20" at 61,143.6 ns, in the first
                                               variant of the joint reset
   Program without the withheld credits of     "0 GRANT flits of an earlier epoch dropped since the
   the new epoch case                          epoch step, expected at least 1"
   Program without the held packet of the      "joint reset without a held packet and a waiting
   joint reset                                 RESUME (held 0, RESUMEs waiting 0, core in reset
                                               0)", once for each variant
   RTL with epochs, granted counts kept at a   deadlock: "QP 110 read response 1 not sent within
   RESUME                                      2000 cycles". resets: "QP 66 request PSN 0x804201
                                               not sent within 20000 cycles".
   RTL with epochs, grants running after       "GRANT of 54 and 10 pages carries epoch 0, which no
   rst_core_n without a RESUME                 RESUME has carried" at 98.6 ns in both runs
   RTL with epochs, grants not stopped by      deadlock: "GRANT of 3 and 0 pages carries epoch 2,
   rst_emu_n                                   whose RESUME was read before the last link reset"
                                               at 32,638.6 ns. resets: the same for epoch 6.
   RTL with epochs, a GRANT taken in the       deadlock and resets pass. Section 18.4.
   cycle of a RESUME
   ==========================================  ====================================================

The copy whose grants are not stopped by rst_emu_n passed both runs until the
check of epochs after a link reset was added. That check counts a RESUME as
read by the block once its link credit has come back, and accepts after a
link reset only the epochs of RESUMEs sent after the reset or whose credit had
not come back by then.

18.4 Limits of the epoch cases
------------------------------

With GRANT flits that carry epochs, the owed count of commit 2e9311c does no
harm in these cases. Its copy above drops the earlier RESUMEs of the joint
reset and restarts the grants on the newest, and the emulator adds the
GRANTs of that epoch only. The over-grant of GR-01 is reproduced here only by
an emulator that adds every GRANT. The copy that takes a GRANT in the cycle
of a RESUME survives. Its GRANT carries the old epoch and is dropped by the
emulator, and the RESUME clears the block's granted counts in the same
cycle, so by reading of the staging unit the only effect is one more dropped
flit. This was reasoned and not proved, and the dropped counts of both runs
equalled those of the unchanged RTL, so the cycle was not shown to be
reached.

The epochs do not wrap in any run. The most is 110 RESUMEs in +test=resets,
so a GRANT of an epoch 256 older is never seen. The joint reset is run at one
placing only, with the core released after 30 ns and the link after 600 ns,
and the RESUME spacings are 0, 8 and 16 clk_emu cycles. The check of epochs
after a link reset assumes that the block returns a link credit only after
its core side has read the flit. A RESUME read after a core reset from
before it, which the block drops, is not placed by any case.

19 Cases of mutants 3 and 5
===========================

The sign-off run signoff_7 left mutant 3 (resp_cnp_room stuck at 1) and
mutant 5 (the Gray copy of the receive write pointer with bit 5 inverted
while rst_emu_n holds the writer) among its survivors. Each now has a case in
an existing run, so the bench keeps its 11 runs. Neither case fails on its
mutant, because neither mutant changes an output at the ports (Section
19.3). In signoff_8, with both cases in the bench, the mutants check again caught
26 of 30 and left 3 and 5 among the survivors.

19.1 Cases
----------

Table 35 gives the two cases. QPs are set up by QP_SETUP flits, and cycles
are core cycles.

.. table:: Table 35. Cases of mutants 3 and 5

   ===============  ================  ===================================================================
   Case             Run               Stimulus and check
   ===============  ================  ===================================================================
   Last CNP in the  +test=ordering    QPs 224 to 229 get one SEND each, so that all six are cached, and
   last free entry                    the counters are cleared. With tready low, the ACK of a SEND on QP
                                      224 is held on mac_tx for 20 cycles, and CE-marked WRITE only
                                      packets of three beats on QPs 225 to 228 follow back to back, one
                                      every 3 cycles. Each owes an ACK and a CNP, so the four take all
                                      eight queue entries and the fourth CNP takes the last. A CE-marked
                                      WRITE on QP 229 follows at once and must be dropped, with no ACK,
                                      CNP or delivery, and RX_DROPPED must read 1 before tready rises.
                                      Then five ACKs and four CNPs must leave, each byte by byte as the
                                      model, and CNPS_SENT, ACKS_SENT and RX_DROPPED must read 4, 5 and
                                      1. Sent again, the WRITE on QP 229 must get its ACK and CNP,
                                      CNPS_SENT must read 5, and the records of QPs 228 and 229 must read
                                      as the model.
   Link reset at a  +test=resets      After the link reset that meets a long packet (Table 1), QPs 86 to
   FIFO position                      88 each accept six SENDs with the emulator's completions withheld,
   of 32 or more                      so PEND is 6. In four rounds the emulator then hands one COMPLETION
                                      flit for each of them, among requests from the fabric on QPs 83 to
                                      85 and 400-byte SENDs that it hands for QP 89, and last a
                                      1,024-byte WRITE of QP 89. rst_emu_n falls 53 clk_emu cycles later,
                                      the emulator sending nothing in the last 3. The testbench counts
                                      the flits that the block's FIFO from the emulator keeps since both
                                      FIFOs were last emptied, less the part of a message that a link
                                      reset cuts, and the phase fails unless that count is at least 32
                                      modulo 256 at the reset. Afterwards no request of QP 89 may leave
                                      twice or differ from the packet handed, PEND of QPs 86 to 88 must
                                      read 2, every delivery must reach the emulator once and in order,
                                      and the block must spend exactly the emulator's 64 credits and
                                      return 64 of its own by the quiet point.
   ===============  ================  ===================================================================

In the run the count was 1,447 at the reset (167 modulo 256). The reset cut a
400-byte SEND of QP 89 after 13 of its 31 flits, which the emulator then sent
again whole, and a delivery of QP 83 after 41 of its 51 flits. A copy of the
bridge that printed its pointers, made in the build folder and not kept, gave
a write pointer of 180 and a rollback point of 167 at that reset, so the
count matches the pointer that the writer rolls back to. The core side had
read all 180 flits, the 13 of the cut SEND included, so no whole message
waited in the FIFO and the reader rewound to the rollback point. Whole
messages waiting there at the reset are not arranged by this case.

19.2 Results
------------

With both cases, scripts/sim.sh (Verilator 5.046 at -O1, 4 build threads)
passed the eleven runs on the RTL of commit 5ad2096, with "11 passed, 0
failed". The simulated time of +test=ordering rose from 42 us to 46 us, and
that of +test=resets from 155 us to 164 us. The machine was shared with other
jobs. Run one after another with one thread each, the eleven runs took 16.0 s
before the cases and 16.6 s after them, and 16.7 s and 15.5 s in a second
pair, so the change is within the spread of the machine. Scaled by the
simulated times of the two runs it is about 0.2 s.

Both mutants, the probe copies and three changed copies were built in the
build folder with the command of scripts/sim.sh and are not kept. Table 36
gives the results. The runs marked "case alone" use a program that holds
only set-ups, 24 requests of traffic and the case, written by a script in
the build folder from the generator's functions and not kept.

.. table:: Table 36. Cases of mutants 3 and 5 against the mutants and changed copies

   ==========================================  ====================================================
   Copy                                        Result
   ==========================================  ====================================================
   Mutant 3                                    all eleven runs pass. The +test=ordering log with
                                               +trace equals that of the RTL line for line, less
                                               the simulator's own report lines.
   Mutant 5                                    all eleven runs pass. The +test=resets log with
                                               +trace equals that of the RTL in the same way.
   resp_cnp_room stuck at 0                    +test=ordering fails. In the CNP case "APB read
                                               0x024: 0x00000000, expected 0x00000001", then "QP
                                               229 unexpected ACK PSN 0x0e5001 MSN 0x000002" and
                                               the four CNPs missing at the quiet point.
   Mutant 5, with the writer's busy flag       case alone fails: "GRANT of 49 and 10 pages carries
   taken from the reset alone and the          epoch 95, which no RESUME has carried", then not
   reader's wait for the writer's answer       quiet with a handed request never sent and 57 of
   removed                                     the emulator's 64 credits back, and PEND of QP 86
                                               read 4 where 2 was expected. +test=resets fails at
                                               its first link reset, before the case.
   The same two changes without mutant 5       case alone passes.
   RTL, case alone without the 40 COMPLETION   "link reset with the FIFO position at 7 modulo
   flits for a QP that is not set up, which    256, the case needs 32 or more"
   the other case-alone runs send first to
   move the FIFO position past 32
   ==========================================  ====================================================

19.3 Why neither mutant changes an output
-----------------------------------------

Mutant 3. The QP unit reads resp_cnp_room only in a cycle in which a CNP
waits and no other response is decided. It decides a response, or claims a
CNP, only while resp_room holds, that is while the free entries number at
least two more than the response being written and the waiting CNP. By
induction over the cycles, the free entries are therefore never fewer than
the response being written plus the waiting CNP, and resp_cnp_room, which
needs one entry more than the response being written, is high whenever it is
read. A probe of the response generator in the build folder, not kept,
counted the free entries less the response being written in every cycle in
which a CNP waited. Over the eleven runs 35 such cycles came, the least
count was 1, in the LR-07 case and at the fourth CNP of the case above, and
resp_cnp_room was never low in them. This was reasoned from the RTL and seen
in the probe, not proved.

Mutant 5. The reason is that of Table 7. The probe copy of the bridge carried
mutant 5 and beside it the correct Gray copy, through a synchronizer of its
own. The two differed at the core side in 5,911 core cycles of +test=resets
and 3,505 of +test=deadlock, and the reader was in its run state in none of
them. Only a copy that also lets the reader run before the writer has
restored the Gray copy shows the mutant at the ports (Table 36). The case
therefore catches a wrong pointer that the reader reads, and the design's
handshake keeps the reader from reading this one.

20 Index checks of two array reads
==================================

20.1 Checks
-----------

Two reads of the RTL take an index whose range is wider than the array:
type_image[beat_index] in tsa_resp_gen and the bytes of spill_crc at
spill_shift in tsa_tx_sched. The plan gives the bound of each read and its
reason (Section 13.1). Two checkers in tb/tsa_index_checks.sv are bound into
these units and judge every read whose value is used, at the edge that loads
it into a register. Table 37 lists them.

.. table:: Table 37. Index checks

   =====================  ============  ===============================  ============================================
   Check                  Bound to      Judges a read at                 Fails when
   =====================  ============  ===============================  ============================================
   tsa_beat_index_check   tsa_resp_gen  each edge with busy and          beat_index is unknown or above 2
                                        output_free, which loads
                                        beat_data
   tsa_spill_index_check  tsa_tx_sched  each edge with spill_pending     for some byte j below spill_bytes and 4,
                                        where the spill beat is loaded   bit 8(spill_shift + j) + 7 is above 31, or
                                        into the MAC register or pushed  spill_bytes or spill_shift is unknown
                                        into the output queue
   =====================  ============  ===============================  ============================================

Each check counts the reads that it judged, those that reach the last entry
of the array (entry 2, or bit 31), and its errors, in counters of
tsa_tb_pkg keyed by its instance. The bench prints one line for each check
ahead of its verdict and adds the errors to its own, so a run with a failed
check ends with BENCH FAIL. Each failure also raises ``$error`` with the
index, which ends a Verilator run at once.

The checks reach inside the design, which the sign-off bench may not do
(Section 17.1). design.json therefore leaves them out, and the runs of
sign-off's bench check do not carry them. scripts/sim.sh adds the file to
its Verilator build, so every run of ``make sim`` carries them. ``make
index-check`` runs the bench with them in the simulator on +test=workload,
+test=ordering and +test=tx_windows, each of which sends three-beat
responses and ICRC spills. It fails a run on a non-zero exit, a missing
count line, a check that judged no read or no read of the last entry, any
error, or a verdict other than BENCH PASS. ``make index-check-case`` writes
two copies into the build folder with tests/cases/index_mutants_gen.py:
tsa_resp_gen with beat_final 3 for a long response, and tsa_tx_sched with
spill_shift one larger. It passes only when all three runs fail on each
copy, with the message of that copy's check and none from the other check.

20.2 Results
------------

Run ix1 is ``make index-check`` and ix2 is ``make index-check-case``. Run
ix3 is ``make sim`` (Verilator 5.046, 4 build threads) with the checks, and
ix4 builds the bench in Verilator with the command of scripts/sim.sh against
the two copies of ix2, in the build folder and not kept. Table 38 gives the
counts of ix3. All eleven runs, built in the simulator with the checks by
scripts/index_check.py, passed with the same counts.

.. table:: Table 38. Reads judged in each run, ix3

   ==================  ==========  ==========  ==========  ==========
   Run                 type_image  entry 2     spill_crc   bit 31
   ==================  ==========  ==========  ==========  ==========
   +test=workload      15,116      16          20          20
   +test=errors        522         6           0           0
   +test=reads         58          0           3           3
   +test=replay        224         0           1           1
   +test=ack_request   0           0           0           0
   +test=ordering      1,128       14          3           3
   +test=registers     8           0           0           0
   +test=resets        1,146       0           0           0
   +test=clock_switch  336         0           0           0
   +test=tx_windows    45          5           16          16
   +test=deadlock      28          0           0           0
   All runs            18,611      41          43          43
   ==================  ==========  ==========  ==========  ==========

No check found an error in ix1 or ix3, and all eleven runs of ix3 passed.
Table 39 gives the runs against the two copies.

.. table:: Table 39. Index checks against the changed copies

   ===  ======================================  ============================================================
   Run  Design                                  Result
   ===  ======================================  ============================================================
   ix2  tsa_resp_gen with beat_final 3          all three runs fail with "type_image read at beat_index 3,
                                                past its last entry 2", at 8 of 284, 12 of 1,130 and 5 of
                                                50 judged reads. The bench's own checks also fail (bad
                                                frame length and ICRC), and the runs end early on them.
   ix2  tsa_tx_sched with spill_shift one       all three runs fail with "spill_crc read up to bit 39, past
        larger                                  its last bit 31 (spill_shift 3, spill_bytes 2)", at every
                                                judged spill (28, 3 and 16)
   ix4  the same two copies in Verilator        every run stops at its first read past the end with the
                                                same message
   ===  ======================================  ============================================================

ix1 took 5 s, at 0.8 to 1.9 s a run with its build, and ix2 took 12 s. ix3
took 48 s with its build, and the two builds of ix4 took 33 and 35 s.


21 Timed run across the clock switches
======================================

The clock_switch run (Section 2) switches the core clock six times under
traffic. ``make switch-traffic`` runs it on the routed netlist with the
delays that ``make clock-switch-report`` writes, the slow corner's latest
and the fast corner's earliest, so that every frame, delivery and
feedthrough beat across a switch is judged with the routed delays. The
define TIMED changes the testbench in three ways. The feedthrough output is
judged at the next rising edge of clk_hi at the port instead of the falling
edge, since its budget lets it settle after the falling edge. The resets are
released in the power-up order of the integration notes (Section 4.2),
because the netlist's registers start unknown and rst_core_n acts only while
clk_core runs. The control outputs of the MAC port, the emulator link and
the APB must be known outside their resets, and so must their data outputs
whenever their valid is high.

scripts/switch_traffic.py fails a corner on any testbench error, on a
verdict other than BENCH PASS, on a count of zero among the transmit beats,
frames, feedthrough cycles and unknown-check cycles that the testbench
prints, and on fewer than three switches in each direction.
``make switch-traffic-case`` makes the wire into dma_out_valid, and in a
second copy that into mac_tx_tvalid, 700 ps later in the slow delays, so
that each beat of that output is seen one cycle late, and passes only when
both runs fail with the expected errors. Run switch_traffic_1 gives the
results on route_12: both corners pass with 210 frames, 966 transmit beats
and 28,055 feedthrough cycles checked, and both bad inputs fail.


22 Deadlines held behind waiting notices
========================================

Section 4.4 of the interface specification keeps an expired deadline expired
until its QP is acted on, and bounds the action by one sweep round after the
later of the expiry and the end of a wait of chain events. +test=held_deadlines
makes the wait longer than the 32 ticks in which a deadline stored modulo 64
ticks reads as passed on its own. It runs after the twelve runs of the
sign-off list (Section 2).

22.1 Case
---------

TIMEBASE is 100 cycles in both fields and the RNR delay 4 ticks. Every QP is
set up. QPs 3, 11 and 19 carry the notices and QP 255 receives, and the other
252 are split into nine rounds of 28 (QP n falls in round n mod 9 of that
list), so that the age of every one of them is exercised. The rounds run in
FUNC_HI with a retry delay of 20 ticks and in FUNC_LO with 16 ticks in turn,
switched by CONTROL. Each round runs as follows.

1. The emulator stops returning credits, and the peer sends 25 SEND only
   requests of 100 bytes to QP 255, whose deliveries fill the link.
2. With mac_tx_tready held low, the emulator hands one SEND only of 8 bytes
   on each of the round's 28 QPs and on QPs 3, 11 and 19. tready then rises
   and all of them leave.
3. The peer ACKs the requests of QPs 3, 11 and 19. Their three ACKED notices
   cannot be written, and the three waiting notices hold back every timer
   event. The peer answers none of the 28 others.
4. The run waits the retry delay and 35 ticks more, so the 28 deadlines
   expired 35 to 36 ticks before the emulator returns credits, one a cycle.
5. The reference point is the arrival of the last of the three ACKED notices
   at the emulator. The hold ends when the notices are written to the link,
   a little earlier, so a bound counted from the arrival is looser than the
   rule, never stricter.

1,044 cycles after the reference each of the 28 QPs must have sent its chain
again at least once: one round of 512 cycles, and 19 cycles for each of the
28 replays (the fill of its QP, the timer event, the walk of a one-packet
chain and its done event, during which the next timer event waits, estimated
from the RTL's stages at 16 cycles, and the three beats of the SEND on
mac_tx). The peer then answers, QP 255's deliveries must all arrive, and at
the quiet point every replay must have come at least one retry delay less a
tick after the send before it, with at most as many replays as a block that
also acted during the wait would make. The counters, the page credits (54
and 10) and four QP records are checked last. Rounds of 42 QPs were tried
first: at five of eight other clock phases the peer's answers to the burst
of replays then found the requester's waiting places full, and RX_DROPPED
read 3 where the program expected 0.

22.2 Results
------------

Table 40 gives the replay of each silent QP in core cycles after the
reference, from +trace runs of the testbench built by the project's
simulation target on the RTL of commit 1187811 and on that of d8b0d73
(Verilator 5.046, -O1). A negative figure is a replay before the last notice
reached the emulator.

.. table:: Table 40. First replay after the last ACKED notice, 252 QPs in nine rounds, core cycles

   ============  ==========================  ==========================
   RTL           FUNC_HI (5 rounds, 140)     FUNC_LO (4 rounds, 112)
   ============  ==========================  ==========================
   d8b0d73       2,437 to 3,021              2,576 to 3,121
   1187811       -318 to 164                 -193 to 290
   ============  ==========================  ==========================

On d8b0d73 the run fails and first reports "QP 0 sent its chain again 0
times, at least 1 expected". On 1187811 it passes at its own clock phases
and at phase seeds 1 to 8, and takes about 3.6 s of wall time (135 us
simulated). A first form of the case, one round of 30 QPs (0, 8, ..., 232)
in each mode, ran in the record run signoff_12 and left mutant 27 of its
mutants check alive: bit 1 of QP 151's age stuck at 1 in the count's
saturation test, which stops that age at 1. Its command, run again with the
present program, fails with "QP 151 sent its chain again 0 times, at least 1
expected", and passes without the mutant. The mutants check of the record
run signoff_13, on the RTL of commit 2e4700c with the present program,
caught it.

22.3 Limits of the case
-----------------------

- The 31 requests of a round are handed while tready is low, so that they
  leave within about 100 cycles. At link rate they would spread over about
  1,000 cycles, and the first deadlines would expire before the ACKs arrive.
- The retry delays are 20 and 16 ticks. At 10 ticks a block that also acted
  during the wait would replay about six times in a round and come near
  retry exhaustion.
- A block that does not hold timer events behind waiting notices passes,
  since the case allows the replays that such a block would make. A copy of
  the RTL without that hold, made outside the repository, passed the first
  form of the case.
- The check that no replay comes before its deadline is blunted by the
  sweep's rounds: on the first form of the case a copy that set deadlines 3
  ticks early passed and one that set them 6 ticks early failed. Neither copy
  is kept.
- The 16 cycles of each replay's walk were estimated from the RTL, not
  measured stage by stage.

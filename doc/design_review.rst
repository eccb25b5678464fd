==============================================================
tsa design review
==============================================================

1 Review of the architecture plan
=================================

The architecture plan was reviewed against the requirements before any design
work, by reviewers who had no part in it. They worked concrete cases through
the plan and reported only faults that they could show. Table 1 lists the
faults, the fix now in the plan and the interface specification, and the test or run
that covers each. A covering test that does not exist yet is marked open.

.. list-table:: Table 1. Findings on the architecture plan
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A packet that fails its ICRC, PSN or frame check gets its verdict 3 or
       4 cycles after its last beat, while the next packet is already being
       written behind it. Moving the receive write pointer back overwrites or
       orphans that packet, which has been acknowledged and is then delivered
       wrong.
     - high
     - The write pointer only moves forward. A verdict queue marks each
       packet, and the reissue engine skips the lines of a failed packet and
       frees them in order.
     - +test=errors, with a bad packet of each kind (ICRC, PSN, tuser)
       followed back to back by good packets of another QP. Passes
       (tsa verification, Section 7).
   * - DR-02
     - The transmit half was freed only at its tail. Read responses are never
       acknowledged, one lost packet holds all QPs behind it until a timeout,
       and a QP that runs out of retries blocks the half for good.
     - high
     - Pages of 256 bytes from a free list, each packet freed alone. A
       request is freed on its ACK, a read response once sent, and a dead QP's
       chain at retry exhaustion with an ERROR notice. Read responses stay out
       of the replay chain.
     - +test=reads with many read responses, +test=replay with a dropped
       packet on one QP while others go on and with retry exhaustion, each
       ending with the free list full. +test=reads and +test=replay pass
       (tsa verification, Section 7).
   * - DR-03
     - An ACK for a WRITE that follows a READ on the same QP left about 360 ns
       before the READ's first response. The requester takes it as an implied
       NAK and retries, on every such sequence.
     - high
     - Responses of one QP leave in PSN order. A count of outstanding READs in
       the cached state holds and coalesces later ACKs until the READ's last
       response. This counts as contention for the 13-cycle limit.
     - +test=reads checks the PSN order of all responses on a QP with a READ
       then a WRITE, and that every ACK, NAK and RNR NAK waits for the READ's
       last response (F1 to F3 of the model check). F1 to F3 pass.
       +test=workload takes the latency on uncontended QPs. The message model
       of ``make model``.
   * - DR-04
     - rst_core_n alone restarted the block's credits while the emulator kept
       its own. The emulator then held 128 credits for a 64-flit FIFO and the
       block none, so one direction overflowed and the other deadlocked.
     - high
     - Only rst_emu_n resets the bridge FIFO pointers, the credits and the
       emulator side. After rst_core_n the core side discards flits by its
       own read pointer, so credits return as usual, and a delivery cut short
       ends with an aborted END flit.
     - +test=resets, with each reset alone in mid-traffic in a section of
       its own, credits counted, and an access in the first cycle after each
       release. It passes.
   * - DR-05
     - A QP waiting for an ACK is idle, leaves the 16-entry cache within about
       48 ns, and its timer was never read again. A lost packet or ACK was
       then never retried.
     - high
     - A timer sweep reads the deadline of each QP from the macros in free macro
       cycles, 768 cycles for 256 QPs, and fills the QPs whose deadline has
       passed. The time base ticks at the same rate in both modes.
     - +test=replay, with a lost ACK on a QP evicted by traffic on 21 others
       and retried within the timeout, which passes. +test=workload, with a
       lost ACK under sustained misses (F10), which passes in both modes.
       The QP pipeline model.
   * - DR-06
     - The pin buffer, a 90 um trunk, the glitch-free mux, the scan mux and a
       stock tree give 445 to 490 ps of insertion at SS against 350 ps.
     - high
     - The 350 ps is split into 100 ps from pin to root and 250 ps of tree.
       Gating and scan mux are one AO222 level, clock cells are SLVT, the
       upper tree is a scripted H-tree on M7, and the feedthrough branch is
       padded.
     - A trial tree on the placed netlist (runs/cts_trial_1.rst: 287 to
       328 ps, 29 ps of spread). The insertion and skew script of each mode
       on the built tree is open.
   * - DR-07
     - A requester that sets AckReq only at the end of a message gets no ACK
       until the 16 KB transmit half is full, and the link stalls until a
       timeout.
     - medium
     - The block sets AckReq on the requests that it sends, by the rule of
       the interface specification, Section 4.3.
     - +test=ack_request, a 64 KB WRITE to a responder model that acknowledges
       only on AckReq. Passes.
   * - DR-08
     - The 256x64 macros have no write mask, so a write-back of 96 hot bits
       first needed a read of the other 32. That made 3 macro cycles a miss,
       over the budget at one packet every 3 cycles, and the remote QPN that
       each ACK needs was not cached.
     - medium
     - Each cache entry holds the whole 128-bit record and writes both words
       back whole, 2 macro cycles a miss.
     - +test=workload, with more active QPs than cache entries so that each
       packet misses at the full packet rate, and the throughput figures
       held. The figures are met and the run passes.
   * - DR-09
     - The plan gave 5,000 physical cells, but port buffers (2,000), macro
       input hold (4,800 to 8,000 at 50 ps hold), scan shift hold (2,500) and
       the tree need 10,000 to 13,000. That drives QP_CACHE_ENTRIES to its
       floor.
     - medium
     - Physical additions are restated at 9,000 to 12,000. Macro clocks are
       taken about 50 ps early to cut the hold buffers. The first placement
       sets the sizing parameter, and the planned size is corrected if needed.
     - The cell counts of the first syntheses and placements, recorded in
       runs/synth_1.rst and runs/place_1.rst. The count came out above the
       planned 50,000 even at 8 cache entries, so the planned size is
       corrected in the plan, Section 8.
   * - DR-10
     - The kit's macro views already charge 2.8 mW each at 1 GHz, so the
       stated 2 mW could not be entered, and adding the stated figures on top
       of the views doubled the macro power in the drop check.
     - medium
     - The limits add the stated power less the views' 0.129 mW leakage, so
       each macro draws at least the stated power. The drop is computed on the
       grid alone at the floorplan, fed at points on the straps under each
       bump.
     - The project's floorplan-stage drop run and sign-off's drop check. Open.
   * - DR-11
     - The longest legal packet (VLAN, IPv6, RETH, ImmDt, 1,024 bytes of
       payload and ICRC) is 1,126 bytes, which is 36 beats and not 35.
     - medium
     - All length rules and reservations use 36 beats, and a packet is over
       the MTU when the payload length in its headers exceeds 1,024 bytes.
     - +test=workload with 36-beat packets in both directions. Passes.
   * - DR-12
     - At 52% the 4:3 core was 233.5 x 175.1 um, which leaves 1.1 um beside a
       stacked pair of 84 um staging macros and the feedthrough bands.
     - low
     - The core height is set by the staging column, at least 178 um, and the
       width by the 52% (the plan, Section 12.1).
     - The project's floorplan check (make check-floorplan) in CI.

Two further cases were worked and showed no fault. The glitch-free switch keeps
each pulse at least half a source period wide and completes in about 6 ns
against 12.8 ns in both directions. +test=clock_switch covers it and
passes. In SHIFT all trees are on scan_clk with the clock gates held open by
their test enable. The scan shift simulation through each chain is to cover
it, and does not exist yet.

2 Second review of the plan
===========================

A second review worked five more cases through the plan. Table 2 gives each,
with what the specification now says and the covering test. Cases 1, 2, 3 and
5 are fixed in the interface specification. Case 4 is only partly addressed and stays
open.

.. list-table:: Table 2. Findings of the second review
   :header-rows: 1
   :widths: 7 30 8 33 22

   * - ID
     - Failing case
     - Severity
     - Specification now
     - Covered by
   * - SR-01
     - With the receive half full, incoming ACKs and read responses were
       dropped and answered with RNR NAKs, which the protocol allows only for
       requests. The block's requests then timed out although the peer had
       received them.
     - high
     - A packet that finds no room is still checked and acts on its QP, since
       ACKs, NAKs and CNPs need no lines. Only a request is refused with an RNR
       NAK. A read response is lost and the READ is sent again at its deadline
       (the interface specification, Section 6).
     - +test=reads, with an ACK and a read response that meet a receive half
       with fewer than 37 free lines. This part passes.
   * - SR-02
     - After a core reset the timer sweep revived old QP records whose
       transmit pages now belonged to other packets.
     - high
     - After rst_core_n all QP records are written FREE before any packet or
       set-up is taken, and the staging halves are emptied (the interface specification
       Table 9).
     - +test=resets, with a core reset while a QP that is not set up again
       holds a chain and a running deadline. Passes.
   * - SR-03
     - An ACK that arrived during a replay freed pages that the replay had
       still to read, so other data could leave with a valid ICRC.
     - high
     - A packet selected for sending keeps its pages until its last beat has
       been read, even when it is acknowledged meanwhile (the interface specification
       Section 6).
     - +test=replay, with an ACK that arrives while the replay of its packet
       waits behind a long packet held by mac_tx_tready. Passes.
   * - SR-04
     - Two adapters deadlock when unacknowledged requests fill both transmit
       halves while each holds its ACKs behind an outstanding READ whose
       response needs pages.
     - high
     - Fixed in 5ae4ae5 and 4ac83c4. The emulator link grants transmit
       pages by class, 54 for requests and 10 held back for READ responses,
       and the emulator hands a packet only against pages granted for its
       class, so a request never waits in the FIFO ahead of a response (the
       interface specification Section 5.1). The grants carry numbered
       epochs (Table 5, GR-01). The Murphi model of two adapters deadlocks
       under the old five-page rule and is free of deadlock under the grants
       (the protocol models Section 7).
     - +test=deadlock: the block's side of the hold against a peer that
       stands in for the second adapter, with the READ response sent within
       2,000 cycles while the peer holds its responses. Passes and is in the
       sign-off list.
   * - SR-05
     - A frame longer than its headers state ran past its 36-line reservation
       and overwrote acknowledged packets.
     - high
     - Beats are counted and writing stops after 36. The frame fails the
       length check and its remaining beats are discarded up to tlast
       (the interface specification, Section 6 and Table 3).
     - +test=errors, with 282-beat frames behind waiting packets, one of them
       with headers that state 64 bytes of payload. Passes.

3 Review of the later changes
=============================

Three later changes of the architecture were reviewed in the same way, by a
review that read the requirements and the specification documents but not
the RTL: the record line of each received packet in the receive ring, the
response queue of eight entries with its drop rule, and the link reset that
re-sends deliveries from the receive half. The review was worked by hand and
ran no simulation. Table 3 lists its findings, with the RTL or specification
change that followed. Two were RTL faults and are fixed, three are
limitations now stated for the integrator, and the rest were faults of the
specification alone.

.. list-table:: Table 3. Findings on the later changes
   :header-rows: 1
   :widths: 7 30 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-01
     - The MAC client starts 2-beat frames every 2 cycles on uncached QPs.
       Verdicts wait for fills, all four frame tags are held, and the tenth
       frame has no tag for its verdict. No outcome was stated.
     - medium
     - Specification only. First beats must be at least 3 cycles apart, which
       the MAC client keeps, also while it catches up after a clock switch
       (the interface specification Section 3.1, the integration notes Sections 3.3 and 5).
       The four tags follow from three frames between header and verdict
       (the plan Section 10.1).
     - Open. Twelve 2-beat requests 3 cycles apart on uncached QPs, in both
       modes.
   * - LR-02
     - The reissue engine could read a record line that lies behind the write
       pointer before its record is written, and deliver stale lines.
     - medium
     - No RTL fault: the engine reads a record only once the count of written
       records shows it. Stated in the plan Section 10.1.
     - Open. A four-state run from power-up with the first frame on an
       uncached QP.
   * - LR-03
     - The record's LENGTH is not the number of lines that the packet took,
       so freeing by it loses a line after a frame with bytes past its IP
       length.
     - low
     - No RTL fault: the record holds the beat lines written and the engine
       frees that count. Stated in the plan Section 10.1 and
       the interface specification Section 6.
     - +test=errors: the padded SEND is delivered with LENGTH 54, the
       non-IP frame is dropped, and the requests after both arrive intact.
       Passes.
   * - LR-04
     - The plan gave 170 two-beat packets for a full ring. Under the 37-line
       rule the figure is 159.
     - low
     - Figure corrected (the plan Section 10.1).
     - +test=errors: with the credits spent, the 159th 2-beat request is
       acknowledged and the 160th gets an RNR NAK. Passes.
   * - LR-05
     - Held responses keep shared queue entries for the whole READ. Seven QPs
       with a READ outstanding and a held ACK leave one entry, so every
       request on the port is dropped until a READ completes.
     - high
     - Not fixed in the RTL, because a held-response mask per QP is a new
       structure. The limitation and what the emulator must do (hand over
       READ responses well within the requesters' retry time) are stated in
       the interface specification Section 4.2 and the integration notes
       Section 7.4. The mutual hold of two ports was case SR-04, which the
       page grants remove.
     - Open as a limitation. +test=deadlock, the two-port form, passes.
   * - LR-06
     - Retry exhaustion, set-up and tear-down left a QP's held responses in
       the queue, where they stayed until a core reset or were sent out of
       order.
     - high
     - Fixed in the RTL. Set-up, tear-down and the change to ERROR discard
       the QP's held responses (the interface specification Section 4.2).
     - +test=replay: seven QPs with held ACKs are torn down or set up again
       and seven reach retry exhaustion; no held ACK leaves, and a WRITE on a
       new QP and on the same QP is acknowledged within 13 cycles. Passes,
       and fails on the RTL before the fix.
   * - LR-07
     - The check for two free entries missed the entries of a decision made
       one cycle before, so an accepted request could find no entry for its
       ACK.
     - medium
     - Fixed in the RTL. Room counts the response being written and a waiting
       CNP (the interface specification Section 4.2).
     - +test=ordering: two entries free, a CE request on an uncached QP
       followed by a request on a cached QP; the second is dropped and
       counted, then accepted when sent again. Passes, and fails on the RTL
       before the fix. The case reaches its state by internal timing, which
       the ports do not show.
   * - LR-08
     - The queue's order was not stated, so PSN order on one QP could not be
       told from a fault.
     - low
     - No RTL fault: the queue sends oldest first and a replacing response
       keeps its place. Order between QPs is free (the interface specification Section
       4.2).
     - +test=ordering: ACK 100 leaves before NAK 101. Passes.
   * - LR-09
     - RX_DROPPED had two definitions.
     - low
     - Table 7 of the interface specification lists every source of the count.
     - +test=ordering: RX_DROPPED rises by one for the queue drop. Passes.
   * - LR-10
     - The END count crossing from the bridge to the engine could be cleared
       by rst_emu_n while the engine read it, so deliveries were sent twice
       or lost.
     - high
     - No RTL fault: the count is not cleared by rst_emu_n alone and is read
       only after the release. The crossing and the count's width are now in
       the plan Sections 6 and 10.3 and Tables 8 and 9.
     - +test=rst_emu: rst_emu_n placed from -2.45 to +2.45 ns around the edge
       that takes an END flit, in 100 ps steps, in both modes; every delivery
       arrives whole, once. Passes.
   * - LR-11
     - If rst_emu_n reaches the two ends of the link on different clk_emu
       edges, a flit can be taken by one end and counted as unsent by the
       other, so a delivery arrives twice or a message is lost.
     - high
     - Not fixed, because the fix needs sequence numbers on the link.
       the interface specification Table 9 and the integration notes Sections 4.3, 4.4 and 5
       require both ends to see rst_emu_n fall between the same two clk_emu
       edges, and state the outcome otherwise.
     - Open. The testbench drives one rst_emu_n to both ends and cannot show
       it.
   * - LR-12
     - Notices in the transmit FIFO (ACKED, ERROR) are lost at the link reset
       and never sent again.
     - medium
     - Not fixed in the RTL. The emulator recovers QP state by a QP_COMMAND
       read after each link reset (the interface specification Table 9,
       the integration notes Section 4.4). The core-reset ERROR notice is already
       sent again.
     - Open. The lost notices cannot be seen at the ports.
   * - LR-13
     - After a core reset, a later link reset could count END flits from
       before the core reset and lose a newer delivery.
     - medium
     - No RTL fault: END flits from before the core reset are written off.
       Deliveries from before a core reset are not sent again
       (the interface specification Table 9).
     - +test=resets: the core reset with two whole deliveries and one
       partial in the FIFO, a later request and a link reset; the later
       request arrives once. Passes.
   * - LR-14
     - A credit that the emulator returns before the block's edge 2 after the
       link reset is lost for good.
     - medium
     - Specification only. The emulator returns its first credit at its own
       edge 4 and counts from its own edge 2 (the integration notes Section 4.4,
       the interface specification Table 8).
     - +test=resets: 64 credits from edge 2 give 64 flits, and from edge 1
       the first is lost and 63 flits are sent. Passes.

4 Review of the RTL fixes
=========================

The RTL fixes of commit 7867867 (cancelled READs, the repeated READ on a full
response queue, a freed chain's requests dropped in the transmit path) were
reviewed in the same way by a reviewer who had not written them. The review
worked cases through the changed RTL and ran probe programs on the testbench:
tear-down and set-up of a QP whose short requests wait in the transmit
scheduler behind a held long frame, a sweep of tear-downs across the cycles in
which those requests pass the scheduler (48 rounds), READs of three QPs
cancelled as their entries reach the head of the table, and the transmit
throughput with short and ICRC-spill lengths. None of them failed on the fixes.
Table 4 lists what the review found.

.. list-table:: Table 4. Findings on the RTL fixes
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-01
     - A one-page request handed while mac_tx_tready is held low for 4,000
       cycles, with a retry delay of 400 cycles, is sent again and RTRY is
       charged, because the request counted as sent once its first beat was
       loaded into the MAC register. The fault was older than the fixes.
     - medium
     - Fixed in the RTL (commit 09aae74). A request counts as sent when the
       MAC takes its last beat, and the specification says so (the interface
       specification Section 4.4).
     - +test=replay: a one-page request held behind tready, a 1,000-byte
       request stalled in mid-frame and a held replay. Passes.
   * - RV-02
     - A comment on the QP unit's sent event still described the old trigger.
     - low
     - Comment corrected with RV-01.
     - None needed.

5 Review of the transmit page grants
====================================

The transmit page grants of commit 5ae4ae5 (GRANT and RESUME flits, the
request and response pools, the take rule by the packet's pages) and the QP
unit fix of commit 887d43e were reviewed in the same way, by a review that had
no part in them. It read the requirements, the plan, the interface
specification (Sections 5 and 6, Tables 6, 8 and 9) and the change, and ran
probe programs on a copy of the testbench kept outside the repository. The
copy adds a phase that asserts rst_core_n and rst_emu_n together, a phase that
pulses rst_emu_n while presetn is low, a setting that delays the emulator's
use of a GRANT flit, and settings that delay the emulator's RESUME flits
after the first one. The throughput probes ran the same programs on the
testbench and RTL of commit 548cbab, before the grants. Table 5 lists the
findings. GR-01 and GR-02 are fixed by numbered grant epochs, which replace
the owed count. GR-03 and GR-04 stay open.

.. list-table:: Table 5. Findings on the transmit page grants
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-01
     - The emulator is in the middle of a 1,024-byte WRITE (10 of 71 flits
       sent) when the ERROR flit of a core reset arrives, so the RESUME that
       answers it is still owed. rst_core_n and rst_emu_n then fall together,
       and the core is released after 30 ns and the link after 600 ns. The
       emulator sends its first RESUME at its first credit and the other two
       no earlier than 8 clk_emu cycles after the release. The bridge set its
       owed count to one while both resets met, so it drops the first RESUME
       while the ERROR flit is pending, restarts the grants on the second and
       restarts them again on the third, read with none owed. Two GRANT flits
       of 54 and 10 pages reach the emulator, and the testbench reports "request
       page credits reach 108 after a GRANT, over the pool of 54" at
       4,113.6 ns. With these credits the emulator can hand requests that
       wait in the FIFO for pages with a READ response behind them, which is
       the hold of SR-04.
     - high
     - Fixed in 4ac83c4. The emulator numbers its RESUME flits with an
       8-bit epoch, the block carries the epoch of the RESUME that started
       its grants in every GRANT, and the emulator adds only GRANTs of its
       newest epoch, so the owed count is gone (interface specification,
       Section 5.1). The grant model gained the core reset of one adapter,
       its ERROR flit and the joint reset: the owed-count rule fails its
       pool invariant there and the epoch rule passes (protocol models,
       Section 7).
     - +test=deadlock, the joint reset in six variants (one RESUME or one
       for each epoch, spacings of 0, 8 and 16 cycles) and a new epoch
       while GRANTs of the old one wait in the FIFO. An emulator that adds
       every GRANT fails it with 108 and 20 credits (verification,
       Section 18).
   * - GR-02
     - The specification cannot be built from at a joint reset. Its block
       rule counts one owed RESUME for each rst_emu_n and does not state that
       the count is set to one while both resets meet. Worked by hand: a
       RESUME that answers an earlier core reset waits in the FIFO when both
       resets fall and is flushed. By the stated rule the block is then owed
       three RESUMEs and reads two, so its grants never restart, while the
       RTL restarts them. The emulator's obligations also leave out a rule
       that the testbench's emulator keeps, which drops every GRANT that
       arrives while a RESUME is still owed. At a RESUME spacing of 8 cycles
       the GR-01 probe passes with that rule and fails without it.
     - medium
     - Fixed with GR-01. The owed count is gone, the interface
       specification (Section 5.1) lists the emulator's obligations one by
       one, and Table 9 states what each reset and the joint reset do to the
       epoch and the counts. The testbench's emulator keeps exactly those
       rules.
     - +test=deadlock (as GR-01).
   * - GR-03
     - Sixteen READ responses of 1,024 bytes take 41% longer to cross the
       link while the block delivers 1,024-byte WRITEs, and 46% longer when
       the emulator uses a GRANT 290 ns after it arrives, which the plan
       (Section 10.3) allows without slowing the link (Table 6). The response
       pool of 10 pages covers about 730 ns of link time, but a GRANT waits
       behind up to 64 flits in the FIFO (320 ns) and the rest of the
       delivery in progress (up to 365 ns) before the emulator sees it.
     - medium
     - Open. Suggested: send GRANT flits from a register on the emulator
       side of the bridge, placed between messages at the link output, so
       that they do not wait in the FIFO. Otherwise the response pool must
       be sized from the GRANT round trip under load (four longest responses,
       20 pages), and the request pool and the acknowledgment budget of the
       plan (Section 10.2) restated.
     - None yet.
   * - GR-04
     - One GRANT flit is sent for each page freed on its own. While the
       emulator hands 120 one-page SENDs that are acknowledged one at a
       time, 94 GRANT flits of one request page each take turns with 120
       deliveries of 16-byte SENDs, and the deliveries take 5,179 ns
       against 4,659 ns before the grants. Both take 4,236 ns when no
       packets are handed.
     - low
     - Open. Suggested: offer a GRANT only when a class has five grantable
       pages, when no other message waits, or after it has waited for four
       messages.
     - None yet.

Table 6 gives the times of the READ responses of GR-03, from the step at
which they are handed to the emulator to the step after the last one has left
on the MAC. The probe programs are the same on both commits.

.. table:: Table 6. Sixteen 1,024-byte READ responses from the emulator, in ns

   ===========================  ==============  ==============  ===============
   Deliveries to the emulator   Before grants   Grants, GRANT   Grants, GRANT
                                (548cbab)       used at once    used after
                                                                290 ns
   ===========================  ==============  ==============  ===============
   None                         5,657           5,657           5,867
   60 WRITEs of 256 bytes       5,657           6,497           8,057
   60 WRITEs of 1,024 bytes     5,657           7,997           8,282
   ===========================  ==============  ==============  ===============

The following cases were run and did not break the grants. The whole
testbench, 11 runs, passes on commit a8a42d5. The joint reset with every
RESUME sent at the first credits gave one restart and credits back to 54 and
10 with the core released after 30, 300, 560, 590, 610, 650 and 900 ns against
a link hold of 600 ns, and so did a joint reset with no RESUME owed and the
later RESUMEs held for up to 24 cycles. rst_emu_n for 60 ns inside a 300 ns
presetn, while 12 WRITEs of 1,024 bytes were handed, was answered by a RESUME
sent while presetn was still low, and the credits came back to 54 and 10.
Fifty-four one-page SENDs and ten one-page READ responses handed with
mac_tx_tready low for 3,000 cycles and a silent peer, then six more READ
responses, were all sent and the credits came back. The fill of the send
queue and the number of replays in that case were not recorded. The grant
model was run again at the sizes of Table 10 of the tsa protocol models
(323,085 states, no error).

The following points were checked by reading only. The bridge and the staging
writer count the same pages for a LENGTH of 0, 1 to 1,280 and over 1,280, and
the writer stops at 40 lines when its 11-bit LENGTH wraps. The page count is
registered only when the output word is free, so it stays with its PACKET
flit. A RESUME is read only after the END flit of the message ahead of it. A
GRANT that the reissue engine holds at rst_emu_n is dropped with the engine's
state, and the RESUME clears its pages from the granted count. The engine
passes its idle state between every two messages, so a GRANT waits in the
engine for at most one message, and its wait in the FIFO is GR-03.

A RESUME inside a message, a request handed without credits other than the
stale packets of a core reset, and a full outstanding-read table with grants
were not probed. The QP unit fix of commit 887d43e was read, and the whole
testbench is its only run here.

6 Open items
============

The second review's case SR-04 (two adapters that fill both transmit halves
while each holds ACKs behind an outstanding READ) is solved by the transmit
page grants, and +test=deadlock passes in the sign-off list. The review of
the grants (Table 5) leaves GR-03 and GR-04 open.

The two points found while the plan's budgets were derived are settled in
the specification: emulator events on uncached QPs wait in the bridge FIFO
while every received packet misses (the plan, Section 9.3), and a READ
finds an RNR NAK when the outstanding-read table is full (the interface specification
Section 4.2).

Of the findings on the later changes (Table 3), LR-05, LR-11 and LR-12 are
limitations stated for the integrator and not removed. LR-01, LR-02, LR-05,
LR-11 and LR-12 have no testbench case of their own.

A testbench probe while the cases of Table 3 were written showed one more
fault. A READ that was still outstanding when its QP was torn down, set up
again or sent to ERROR kept the oldest entry of the outstanding-read table, so
the READ responses of every QP were discarded until rst_core_n. Such READs are
now cancelled and leave the table without a response (the interface
specification Section 5.2). +test=reads covers a tear-down, a set-up again and
retry exhaustion, each followed by READs of other QPs that must be answered,
and a stale response that must be discarded and counted. It passes.

Three points were found by reasoning while RV-01 was fixed. Each now has a
case (tsa verification, Section 14).

A timer event already in the QP unit's pipeline can, in the few cycles before
the sent event of the chain's oldest packet is taken, see a passed deadline
and a head that no longer waits, and replay with a charge. The cases that
close +test=tx_windows, run alone as +test=timer_window before the runs were
merged, place the last beat of a waiting replay at 27 offsets against the
sweep's read of its deadline. Before the fix they failed at two adjacent
offsets with a second replay and RETRIES one too high. The MAC takes the last beat in the
cycle in which the sweep reads the QP, and in the next cycle the packet's
waiting flag is cleared while its sent event enters the done queue. The
timer event and the sent event are then both ready, and the timer source
comes first in the QP unit's priority order, so it is applied with the old
deadline one cycle before the sent event sets a new one. The timer source
is now held back, both at its pick and when it is applied, while the done
queue holds any entry, so a pending sent event always sets the deadline
first. The case passes on the fixed RTL and is in the sign-off list. The
hold is coarser than needed, because the QP unit sees only the head of the
done queue, so an entry of any QP delays a timer event until the queue
drains. A testbench probe over the sign-off runs found waits of at most 3
cycles, but no bound is proved.

A packet that started before its chain was freed can report its sent event
long after, with mac_tx_tready low, and so push back the deadline of a new
chain of the same QP set up in the meantime by up to one retry delay.
+test=tx_windows holds a 1,000-byte request at its last beat, sets the QP up
again, hands a new request and raises tready at 16 times from 0 to 150
cycles after the set-up. The new request is always sent again within the
specified time, and it passes. The window was not reached: mac_tx sends one
frame at a time, so the new chain's first request cannot leave before the
old packet's sent event.

The last response of a READ still lowers READ when the scheduler takes its
last line, not when the MAC takes its last beat. The interface specification
(Section 4.2) now states this moment and that the released response still
leaves after the READ response. +test=tx_windows holds tready low for 40
cycles at each of the last six beats of a READ's last response, with a held
ACK and with a held NAK, and checks that neither leaves before that beat. It
passes.

GR-03 and GR-04 of Table 5 are open, and the integration notes state them as
limitations. The joint reset is run at one timing of the two releases, and
the 8-bit epoch is not seen to wrap in any run.

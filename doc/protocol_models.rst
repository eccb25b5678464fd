==============================================================
tsa protocol models
==============================================================

The ordering and replay rules of the block are checked in three Murphi models
before the protocol engine's RTL is frozen. The message model follows the
packets between the fabric peer, the block and the emulator. The pipeline
model follows the QP unit cycle by cycle: its cache, the two state macros and
the timer sweep. The grant model (Section 7) follows the transmit pages of two
adapters that send requests to each other. All three are checked by rumur, an
explicit-state model checker, and run by ``proto/run_models.sh``
(``make model``), outside CI.

Each model carries the behaviour that the interface specification (Sections 4 to 6) and
the plan (Sections 4 and 5) state, plus the rules that the models needed.
A constant named ``WRITTEN_...`` puts one rule back exactly as the document
words it, and a constant named ``MUTANT_...`` seeds a fault. The script runs
the models as they stand, which must pass, and every such variant, which must
fail with a named counterexample.

1 Message model
===============

1.1 Agents
----------

``proto/tsa_messages.m`` has one QP with both of its directions. Table 1 lists
the agents and what each one does.

.. table:: Table 1. Agents of the message model

   ============  ===============================================================
   Agent         Behaviour
   ============  ===============================================================
   Fabric peer   Sends its requests, answers the block's requests (ACK, NAK
                 (PSN), RNR NAK, two READ responses), goes back to its oldest
                 unacknowledged PSN on a timeout, NAK or RNR NAK
   Fabric        A FIFO of two packets each way, which may drop any packet
   Block         Receive checks of Section 4.2, held and coalesced replies,
                 receive half, transmit chain with go-back-N replay, retry
                 count, transmit pages, notices, link credits, core reset
   Emulator      Takes every delivery, checks it, completes requests, builds
                 READ responses, hands its own requests, takes notices
   Link          One receive FIFO of two messages each way with the sender's
                 credits, and a link reset
   ============  ===============================================================

Both directions run the same two requests: an RDMA READ at PSN 0 that takes
two response packets, then an RDMA WRITE only at PSN 2. A message is one
credit and takes one step. A transmit packet takes one page and is sent in
two steps, so that an acknowledgment can arrive while its page is read.

1.2 Properties
--------------

Table 2 gives the checks. Any message that its receiver does not expect in its
state stops the run with an assertion.

.. table:: Table 2. Checks of the message model

   ===============  ==========================================================
   Property         Check
   ===============  ==========================================================
   Ownership        A page is freed only while owned, is never read or reused
                    after it is freed, and every used page has exactly one
                    owner (invariants and assertions)
   Data             The emulator receives every request once and in PSN order
                    (a duplicate READ aside, flagged), and every READ response
                    of its own READ once and in order
   Order            No ACK, NAK or RNR NAK leaves with a PSN at or beyond an
                    accepted READ before that READ's last response has left
   Credits          Sender credits plus FIFO entries equal the FIFO depth on
                    each side of the link, at every step
   Progress         From every reachable state a state is reachable in which
                    all queues are empty and every request is acknowledged,
                    answered and delivered, or the QP is torn down (rumur
                    liveness). A state with no enabled rule is an error.
   ===============  ==========================================================

1.3 Sizes and omissions
-----------------------

The model is kept at the smallest size at which the requests collide. Table 3
gives the sizes.

.. table:: Table 3. Sizes of the message model

   ================  =======  ====================================================
   Constant          Value    In the block
   ================  =======  ====================================================
   QP_COUNT          1        256 QPs
   FABRIC_DEPTH      2        any
   LINK_DEPTH        2        64 flits each way
   RING_SLOTS        1        13 packets of 37 lines
   PAGE_COUNT        2        64 pages
   PEND_LIMIT        2        31
   READ_LIMIT        3        7
   RETRY_LIMIT       2        7 (RTRY would reach 7)
   DROPS             1        any
   REFUSALS          1        RNR NAKs from the peer, any
   EARLY_TIMEOUTS    1        timeouts while packets are still in flight
   ================  =======  ====================================================

A timeout may fire whenever the fabric is empty, and once while packets are
in flight. The model leaves out the following:

- a second QP, so that two QPs collide only through the resources that the
  two directions of one QP share (receive half, pages, link credits)
- PSN wrap and the 2^23 window (PSNs are small integers)
- SEND and multi-packet messages, MSN, AckReq, CNPs and ECN
- flits within a message, so a partly transferred message and an aborted END
  flit do not occur
- QP set-up, tear-down and the register path
- the set-up of a QP again after a core reset (the QP stays FREE)

With both directions at full size the state count passed 70 million in ten
minutes, so the two directions are checked apart at full size and together
with one READ each way (Section 3).

2 Pipeline model
================

2.1 Cycle
---------

``proto/tsa_pipeline.m`` has 3 QPs over a cache of 2 entries. One rule is one
core cycle, with three inputs chosen freely in each: a packet header (at most
one every 3 cycles), a completion notice (at most one every 3 cycles) and the
expiry of the deadline that a sweep read returns. In each cycle, in order:

1. A macro read issued two cycles earlier returns (macro access and output
   register). A fill writes its entry, a sweep read yields the deadline.
2. The update loop applies one event: the oldest verdict, else the next
   completion notice, else a timer event, to a cached QP only.
3. The macro port does one of: the write-back of an evicted record, a fill
   read, a sweep read.
4. A new header starts its lookup and asks for a fill on a miss. Its verdict
   is due 4 cycles later, which is the shortest case of the latency budget in
   the plan, Section 4 (a 2-beat packet with the QPN in its last beat).

The record is represented by the count of events applied to it, modulo 2,
which is enough to show a single lost update.

2.2 Properties
--------------

Table 4 gives the checks.

.. table:: Table 4. Checks of the pipeline model

   ====================  ======================================================
   Property              Check
   ====================  ======================================================
   No lost update        The copy in the cache, else in the write-back
                         register, else in the macro, equals the count of
                         applied events, for every QP in every cycle
   Cached once           No two entries, valid or filling, hold one QP
   No stale fill         No fill reads a QP whose write-back is pending, and
                         every fill returns the current record
   Sweep progress        The sweep examines the next QP within 3 cycles of
                         the previous one, which is the 768-cycle figure for
                         256 QPs
   Events applied        From every state a state is reachable with no event
                         waiting (rumur liveness)
   ====================  ======================================================

2.3 Sizes and omissions
-----------------------

The passing run allows at most 2 completion notices and 1 deadline expiry, at
most 3 packets between header and verdict, and a fill queue of 3. With
completion notices unlimited, verdicts fall behind without bound (Section 4,
F11). The model leaves out the preparation of the tag match a cycle ahead, the
event contents (only their count), register set-up commands, the timer
comparison of cached QPs (it is taken from the cache without a port cycle),
and the sizing parameter's full value of 16 entries.

3 Results
=========

The figures below come from one run of ``proto/run_models.sh`` on 2 threads
with rumur v2025.02.02 (``--deadlock-detection stuck``). Table 5 gives the
runs that must pass. The settings are those of Section 1.3 and 2.3 unless the
table names a change.

.. table:: Table 5. Passing runs

   ==============  ====================================================  ==========  ======
   Run             Setting                                               States      Time
   ==============  ====================================================  ==========  ======
   responder       peer's requests only                                     726,292    28 s
   requester       emulator's requests only                                  23,572     0 s
   responder_core  as responder, with one core reset                        852,828    32 s
   requester_core  as requester, with one core reset                         29,479     1 s
   both            one READ each way, no drop, refusal or early timeout   1,524,817    60 s
   pipeline        Section 2                                              1,830,200   100 s
   ==============  ====================================================  ==========  ======

The core reset is checked in runs of its own, because a QP torn down by it
satisfies the progress property from any state. Retry exhaustion also ends in
a torn-down QP, so progress is shown only up to that outcome.

Table 6 gives the variant runs of the same script, each of which ended with
the expected counterexample. The whole script took 639 s. The two threads
explore in an order that varies, so the state count at the error and the
trace can differ from run to run, while the failing check stays the same.

.. table:: Table 6. Variant runs

   ==============  ============  ==========  ======  ==============================================
   Run             Model         States      Time    Check that failed
   ==============  ============  ==========  ======  ==============================================
   read_release    messages           1,532     0 s  ACK or NAK overtakes a READ response
   hold_ack_only   messages              30     0 s  ACK or NAK overtakes a READ response
   duplicate_read  messages          72,724     0 s  last READ response without an outstanding READ
   response_check  messages             455     0 s  READ response out of order or twice
   ack_frees_read  messages          22,848     1 s  progress (liveness)
   link_flush      messages             299     0 s  request delivered out of order or twice
   early_free      messages             110     0 s  page freed while it was read
   core_credits    messages              89     0 s  link credits conserved
   no_dup_check    messages             807     0 s  request delivered out of order or twice
   no_wait         pipeline           2,658     0 s  verdict finds its QP out of the cache
   same_cycle      pipeline              67     0 s  no lost update
   notice_load     pipeline       2,764,195    60 s  more packets in flight than modelled
   sweep_cached    pipeline             183     0 s  QP cached at most once
   sweep_last      pipeline           1,027     0 s  sweep examines a QP every three cycles
   fill_first      pipeline             836     0 s  fill reads a record whose write-back is pending
   refill          pipeline              66     0 s  QP cached at most once
   ==============  ============  ==========  ======  ==============================================

4 Findings
==========

Each finding below is a counterexample of a variant run, which the script
repeats. Table 7 gives the trace of each in short and the rule that the models
now carry. Section 5 states those rules as sentences for the documents.

.. table:: Table 7. Counterexamples

   =====  ==============  ================================================================  ====
   ID     Run             Trace                                                             Rule
   =====  ==============  ================================================================  ====
   F1     read_release    READ 0 accepted (READ 1), WRITE 2 refused (receive half full),    D1
                          RNR NAK 2 held. The emulator hands both responses and the last
                          one lowers READ to 0 on arrival, so the RNR NAK leaves while
                          both responses still wait for the transmit scheduler.
   F2     hold_ack_only   READ 0 accepted, WRITE 2 refused for want of lines. Only ACKs     D2
                          are held, so RNR NAK 2 leaves before any READ response and
                          implies that the READ is complete.
   F3     duplicate_read  READ 0 and WRITE 2 accepted, the peer times out and sends READ 0  D3
                          again, which is delivered again without raising READ. The first
                          READ's last response lowers READ to 0 and the duplicate's last
                          response finds READ at 0.
   F4     response_check  The block sends READ 0, the peer's response 0 is dropped, and     D4
                          response 1 is delivered to the emulator, which expects 0.
   F5     ack_frees_read  Response 1 is dropped, response 0 is taken, and the peer refuses  D5
                          WRITE 2 with RNR NAK 2, which frees the half-answered READ. The
                          re-sent responses find no READ, and the emulator never receives
                          response 1 (progress fails).
   F6     link_flush      READ 0 is delivered whole into the link FIFO, the link reset      D6
                          empties the FIFO, and WRITE 2 reaches the emulator, which
                          expects PSN 0. The READ is lost after it was accepted.
   F7     no_wait         Cycle 1: header QP2 and notice QP0. Both fills are issued in      E1
                          cycles 2 and 3. Cycle 4: header QP1, but both entries hold QPs
                          with events waiting, so its fill waits until cycle 7 and lands
                          in cycle 9, after its verdict in cycle 8.
   F8     same_cycle      Cycle 5: the loop applies the verdict of QP2 to entry 0, and in   E2
                          the same cycle a fill picks entry 0 as least recently used (the
                          LRU registers still show the old order) and captures the record
                          before the update. QP2's update is lost.
   F9     sweep_cached    Cycle 1: header QP0, the sweep reads QP0. Cycle 2: fill of QP0.   E3
                          Cycle 3: the sweep read returns expired and fills QP0 again, so
                          QP0 is in two entries.
   F10    sweep_last      The sweep takes only cycles that no fill wants. A packet fill, a  E4
                          timer fill and a completion fill take cycles 2 to 4, and the
                          sweep waits 3 cycles.
   F11    notice_load     With completion notices on uncached QPs at one every 3 cycles,    E5
                          each completion miss takes 2 port cycles against the 1 in 3 that
                          packet misses leave, and a fourth packet waits for its verdict.
   =====  ==============  ================================================================  ====

The seeded faults show that the checks can fail. Table 8 lists them.

.. table:: Table 8. Seeded faults

   ============  ===============================================  ===================================
   Run           Fault                                            Check that fails
   ============  ===============================================  ===================================
   early_free    a page is freed at its ACK while it is read      page freed while it was read
   core_credits  the core reset restarts the block's credits      link credits conserved
   no_dup_check  the emulator takes a duplicate as new            request delivered out of order
   fill_first    a fill read goes ahead of a pending write-back   fill reads a record whose
                                                                  write-back is pending
   refill        a lookup fills a QP that is already filling      QP cached at most once
   ============  ===============================================  ===================================

Two faults follow from reasoning and were not modelled. After a core reset the
emulator cannot tell which deliveries left the block before the reset, so a
QP set up again from the emulator's expected PSN can receive a request twice
(see D13). Requests that were acknowledged but still sat in the receive half
are lost by a core reset, which the specification should state.

5 Decisions
===========

The models needed the rules below, which the documents do not state. Each is
written as a proposed sentence for the interface specification (I) or the plan (P).

Message rules:

- D1 (I, 4.2) READ is lowered when the last beat of a READ's last or only
  response has been read for sending, and a held reply is released then, not
  when the emulator hands the response.
- D2 (I, 4.2) While READ is not zero, every ACK, NAK (PSN) and RNR NAK of the
  QP is held, and a newer one replaces a held one.
- D3 (I, 4.2) A duplicate READ that is delivered again raises READ and PEND
  like a new READ. It is dropped silently when the receive half is full, PEND
  is 31 or READ is 7.
- D4 (I, 4.3) A READ response is taken only when the oldest chain packet that
  is not a SEND or WRITE is its READ and its PSN equals UPSN, or is the READ's
  first PSN when only SEND and WRITE packets precede it. Any other READ
  response is dropped, and a retry sends the whole READ again.
- D5 (I, 4.3) The walk of an ACK, NAK (PSN) or RNR NAK stops at a READ whose
  responses have not all been taken, and the chain is sent again from that
  READ, with RTRY advanced.
- D6 (I, 5.1 and 8) rst_emu_n drops only partly transferred messages. Whole
  messages in either FIFO are kept, and after the reset each receiver returns
  one credit for each free FIFO entry.
- D7 (I, 4.2) An in-sequence READ is refused with an RNR NAK while READ is 7.
- D8 (I, 6) A READ response that finds the receive half full has no effect on
  the QP, as if the fabric had lost it.
- D9 (I, 5.2) COMPLETION counts request deliveries only, duplicate READs
  included, never READ responses. A COMPLETION for a QP in FREE or ERROR is
  ignored.
- D10 (I, 5.2) ACKED notices of one QP that are not yet on the link are
  replaced by the newest, so an ACK is processed whatever the link credits.
- D11 (I, 4.3) RTRY advances on a NAK (PSN) and on the re-send of D5 as on a
  timeout, and the chain is freed when RTRY would reach 7 by any of them.
  Taking a READ response sets RTRY to 0.
- D12 (I, 4.3) A NAK or RNR NAK whose PSN is behind UPSN is stale and
  ignored.
- D13 (I, 8) After rst_core_n the block sends an ERROR flit with code 3 (core
  reset) before any other flit, and the emulator sets QPs up again only after
  it (reasoned, not modelled).

Pipeline rules:

- E1 (P, 4) A verdict whose QP is not yet in the cache waits, with the
  verdicts behind it, until the fill lands. The QP of the next event of each
  source (verdict, completion notice, timer event) is not evicted, and an
  event whose QP was evicted while it waited asks for a fill again.
- E2 (P, 4) The victim of a fill is the least recently used entry that is not
  written by the update loop in the same cycle and holds no QP of E1.
- E3 (P, 4) For a QP in the cache, the sweep compares the deadline in the
  entry and uses no macro cycle.
- E4 (P, 4) The macro port serves, in this order: the write-back of the
  evicted record in the cycle after its fill read, a fill for a packet header,
  the sweep once it has waited two cycles, other fills, the sweep.
- E5 (P, 4) The verdict queue must be sized for completion and timer misses,
  or completion notices on uncached QPs must be limited, because a miss on
  every packet leaves one macro cycle in three. The plan (Section 9.3) settles
  it: emulator events on uncached QPs wait in the bridge FIFO, and the
  emulator is held back by its credits.

6 Test cases
============

Every counterexample becomes a testbench case at the ports. Table 9 gives
them. QPs are set up by QP_SETUP flits, and READs are of 2048 bytes so that
they take two responses. Cycles are core cycles.

.. table:: Table 9. Test cases from the counterexamples

   =====  ====================================================================  ==============================================
   Case   Stimulus                                                              Check
   =====  ====================================================================  ==============================================
   F1     QP 5 at EPSN 0x100. READ 0x100, then WRITE only 0x102 3 cycles        On mac_tx, QP 5 sends response 0x100, 0x101,
          after the READ's last beat. The emulator hands both responses.        then ACK 0x102, and no ACK or NAK of QP 5
          mac_tx_tready is low from the READ's delivery until 50 cycles         before the last beat of 0x101.
          after the last response's END flit.
   F2     As F1, but the emulator returns no emu_tx_credit once the READ is     RNR NAK 0x102 leaves after response 0x101.
          delivered, and SEND only packets of 1024 bytes on QP 6 fill the
          receive half (until QP 6 gets an RNR NAK) before WRITE 0x102.
          Credits return 200 cycles later.
   F3     QP 5: READ 0x100 and WRITE 0x102 accepted. Before the emulator        Responses 0x100, 0x101 twice, then ACK 0x102
          answers, the peer sends READ 0x100 again. The emulator answers        once. A QP_COMMAND read shows READ (bits
          both deliveries.                                                      82:80) back at 0, never wrapped.
   F4     QP 7 at UPSN 0x200. The emulator hands READ 0x200. The                The emulator receives response 0x200 then
          testbench peer answers with response 0x201 only, then answers         0x201, each once.
          the READ sent again after the timeout with both.
   F5     As F4, with WRITE only 0x202 handed after the READ. The peer          The READ is sent again from 0x200, the
          answers the READ with 0x200 only and the WRITE with RNR NAK           emulator receives 0x201 once, ACKED 0x202
          0x202, then answers every later request in full.                      follows the peer's ACK.
   F6     QP 5: READ 0x100 and WRITE 0x102. The emulator withholds              The emulator receives READ 0x100 then
          emu_tx_credit once the READ's END flit is in the bridge FIFO,         WRITE 0x102, each once.
          then rst_emu_n is pulsed for 4 clk_emu cycles.
   F7     20 QPs, 2-beat packets every 3 cycles, each on a QP not in the        Every ACK and NAK matches the reference
          cache, with COMPLETION flits on other uncached QPs at one every       model, and no packet is dropped without an
          clk_emu cycle and one deadline expiring.                              RNR NAK.
   F8     16 QPs cached. A packet on the least recently used QP and a           The next in-sequence request on that QP is
          COMPLETION on an uncached QP, repeated 12 times with the flit         ACKed, and a QP_COMMAND read shows its
          shifted by one cycle each time around the verdict.                    EPSN and PEND as the reference model.
   F9     QP 9 with an unacknowledged request and a silent peer, kept           RETRIES rises by exactly 1 per retry delay,
          cached by traffic on QP 9.                                            and the record reads back as the model.
   F10    As F7, with an ACK lost on a QP outside the cache.                    The request is sent again within the retry
                                                                                delay plus one tick plus 768 cycles.
   F11    As F7 for 10,000 cycles in FUNC_HI and FUNC_LO.                       The verdict queue never overflows, or
                                                                                overflow is handled as E5 settles.
   =====  ====================================================================  ==============================================

7 Page grant model
==================

7.1 Agents
----------

``proto/tsa_grants.m`` has two adapters, each a block with its emulator, joined
by a lossless fabric that keeps order. Each emulator hands its block a READ of
the other adapter (1 page) and then WRITEs (2 pages each), and answers the READ
that it receives with one READ response (2 pages). Each block's responder
holds its ACK while a READ is outstanding and releases it when the READ
response has been sent, as the interface specification states in Section 4.2.
The link from each emulator to its block is a FIFO of two whole messages.
Toward the emulator, GRANT and ERROR flits wait in a queue of three notices,
in which neighbouring GRANTs of one epoch are summed. Table 10 gives the
sizes, which keep the shape of the block's rule.

.. table:: Table 10. Sizes of the grant model

   ===============  =======  ====================================================
   Constant         Value    In the block
   ===============  =======  ====================================================
   PAGE_COUNT       6        64 pages
   POOL_REQUEST     4        54 pages
   POOL_RESPONSE    2        10 pages, two longest READ responses
   LONGEST          2        5 pages
   REQUEST_COUNT    4        any (2 in the runs with a core reset)
   LINK_DEPTH       2        64 flits
   FABRIC_DEPTH     2        any (lossless)
   NOTICE_DEPTH     3        64 flits
   LINK_RESETS      1        any, adapter 0 only
   CORE_RESETS      0        any, adapter 0 only
   JOINT_RESETS     0        any, adapter 0 only
   STALE_COUNT      1        packets handed after a core reset
   ===============  =======  ====================================================

Grants follow the epoch rule of Section 5.1 of the interface specification.
The emulator starts in epoch 0 with its RESUME unsent. Each time it clears its
credits it increments its epoch and owes one RESUME that carries it, and two
clearings before that RESUME is sent share it. It adds a GRANT only when the
GRANT's epoch equals its own. A RESUME read by the block clears both granted
counts, stores the epoch and starts the grants, whatever the state.

Three resets of adapter 0 may come in any state, each at most as often as its
constant allows. The link reset clears the emulator's credits, begins an
epoch, loses the GRANTs on their way (an ERROR of code 3 among them is sent
again) and leaves the block waiting with its held and granted counts. The
core reset reads and drops the whole FIFO from the emulator, clears the held
and granted counts, leaves the block waiting and queues an ERROR of code 3,
whose arrival begins an epoch at the emulator. The joint reset does both and
empties both FIFOs, so the ERROR flit is the only notice left. A core reset
ends every connection, which the model does not set up again. From then on
the fabric is empty, both blocks discard what they hold and what they take,
and each emulator may still spend its credits on one packet that its block
discards.

``WRITTEN_OWED_COUNT`` puts back the rule before epochs: the emulator sends
one RESUME for each event and adds every GRANT, and the block counts the
RESUMEs it is owed (one for each link reset and for each ERROR of code 3 sent,
one less for each RESUME read, set to one at the joint reset) and restarts
the grants only on the last one while no ERROR of code 3 is unsent.
``WRITTEN_FIVE_PAGES`` puts back the rule before grants, scaled: the FIFO is
read only while the longest packet's pages are free, and the emulator hands
packets with no page credits. ``WRITTEN_ANY_EPOCH`` lets the emulator add
every GRANT, whatever its epoch. ``MUTANT_IGNORE_HELD`` seeds a fault in which
the grantable count leaves out the held pages, and ``MUTANT_IGNORE_ERROR`` one
in which the emulator begins no epoch on an ERROR of code 3.

7.2 Properties
--------------

Table 11 gives the checks.

.. table:: Table 11. Checks of the grant model

   ==================  ===================================================
   Property            Check
   ==================  ===================================================
   No deadlock         Every state that rumur reaches has an enabled
                       rule. The settled state, with every request
                       acknowledged, every READ answered and every FIFO
                       empty, keeps one idle rule enabled, so only a stuck
                       state fails.
   Held pages          Until a core reset, the held counts equal the pages
                       of the requests taken and not yet acknowledged, and
                       of the READ responses taken and not yet sent
   Promised pages      For each class, held pages plus the pages of
                       packets in the FIFO plus the largest credit count
                       that the emulator reaches while it reads the
                       notices now queued are within the pool
   Held and granted    For each class, the block's held and granted
                       counts are within the pool
   No wait for pages   The packet at the head of each FIFO finds its
                       pages free
   Grants restart      Once settled, with every RESUME sent and read and
                       nothing left to grant, the emulator's credits and
                       the block's held pages make up each pool
   ==================  ===================================================

7.3 Results
-----------

Table 12 gives the runs of the grant model from a later run of
``proto/run_models.sh`` than that of Section 3, on 2 threads with rumur
v2025.02.02 (``--deadlock-detection stuck``, C compiled with ``-O2 -mcx16``),
in which every run of the script ended as expected. As in Section 3, the state
count at an error varies from run to run.

.. table:: Table 12. Runs of the grant model

   =============  ======================================  ==========  ======  ================================
   Run            Setting                                     States    Time  Result
   =============  ======================================  ==========  ======  ================================
   grants         Table 10                                   323,256     7 s  no error
   grants_resets  one core and one joint reset, no link    9,906,640   163 s  no error
                  reset, REQUEST_COUNT 2
   grants_link    one link and one core reset,             5,980,166   105 s  no error
                  REQUEST_COUNT 2
   five_pages     WRITTEN_FIVE_PAGES                          20,473     0 s  deadlock
   any_epoch      WRITTEN_ANY_EPOCH                              118     0 s  promised pages within the pools
   owed_count     WRITTEN_OWED_COUNT, resets as                2,946     0 s  promised pages within the pools
                  grants_resets
   ignore_held    MUTANT_IGNORE_HELD                             113     0 s  promised pages within the pools
   ignore_error   MUTANT_IGNORE_ERROR, one core reset,           744     0 s  grants restart after every reset
                  REQUEST_COUNT 2
   =============  ======================================  ==========  ======  ================================

With REQUEST_COUNT 4, one core reset and one joint reset, the epoch rule was
still running after 300 s and about 29.5 million states on 3 threads, so the
runs with a core reset hand two requests on each side.

The five_pages trace is the fault that the grants remove. Both emulators hand
their READ and two WRITEs, which leave one page free in each block, and a
third WRITE waits at the head of each FIFO. Each block delivers the other's
READ, and the READ response that its emulator builds waits in the FIFO behind
that WRITE. Each responder holds the ACK of the two WRITEs behind its
outstanding READ, so neither block frees a page.

The owed_count trace is the joint-reset case of finding GR-01 of the tsa
design review, with the power-up RESUME in the place of the one owed for an
earlier ERROR of code 3. Both resets fall before that RESUME is sent. The
block's owed count is set to one, while the emulator owes a RESUME for
power-up and one for the link reset, and a third once the ERROR flit of the
core reset arrives. The first RESUME is read with two owed and is dropped. The
second restarts the grants with one owed, and the third restarts them again
with none owed. The emulator adds both GRANTs and holds 8 request pages of
credits against a pool of 4.
With epochs, grants_resets finds no error at the same size.

The any_epoch trace shows why the emulator must check the epoch. The
power-up RESUME waits in the FIFO across the link reset, the block grants
under epoch 0 when it reads it, and the RESUME of epoch 1 restarts the grants.
An emulator that adds both GRANTs holds two pools of credits. The
ignore_error trace ends settled after a core reset with the block still
waiting, because no RESUME follows the ERROR flit.

7.4 Decisions and omissions
---------------------------

The model needed the decisions below, which Section 5.1 of the interface
specification states.

- G1 The emulator sends a RESUME after each clearing of its credits before
  any further PACKET flit, and one RESUME may cover two clearings. A link
  reset does not cancel a RESUME still to be sent.
- G2 Every RESUME read restarts the grants, and the emulator drops each GRANT
  of another epoch (the any_epoch and owed_count runs).
- G3 A packet takes all its pages at its PACKET flit in the model, and the held
  count counts them from there in the block, so a packet's later pages are
  never granted twice.

The model leaves out the following:

- QP set-up after a core reset. After the first core reset only discarded
  packets flow, so the grants are checked across the reset but the request
  traffic that follows it is not
- the wrap of the 8-bit epoch counter, since the model's epochs never repeat.
  The specification's limit of fewer than 256 epochs while a GRANT is on its
  way is not checked
- clearings of the credits by the emulator at other times than a reset,
  which the specification allows
- the link reset of adapter 1, which is the same rule on the other side
- flits within a message, so a packet cut by a link reset and its aborted END
  do not occur, and the pages that such a packet never takes are given back
  by the RTL (the staging buffer's assertion of held pages against the free
  list checks them in simulation)
- the cycle in which the block reads a RESUME, in which the RTL takes no
  grant, since a GRANT taken then would carry the older epoch
- retries, drops, replays and the receive half, which the message model covers
  for one adapter
- the order of GRANTs against deliveries toward the emulator, since only
  GRANT and ERROR flits are queued

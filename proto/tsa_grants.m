-- ==============================================================
-- tsa_grants.m   two adapters, transmit page grants by epoch
-- ==============================================================

-- ============================================================
-- Sizes
-- ============================================================

const
  PAGE_COUNT:     6;
  POOL_REQUEST:   4;
  POOL_RESPONSE:  2;
  LONGEST:        2;
  REQUEST_COUNT:  4;
  LINK_DEPTH:     2;
  FABRIC_DEPTH:   2;
  NOTICE_DEPTH:   3;
  LINK_RESETS:    1;
  CORE_RESETS:    0;
  JOINT_RESETS:   0;
  STALE_COUNT:    1;

  -- The take rule before grants: the link FIFO is read only while the
  -- longest packet's pages are free, and the emulator hands without grants
  WRITTEN_FIVE_PAGES:  false;

  -- The emulator adds every GRANT, whatever its epoch
  WRITTEN_ANY_EPOCH:   false;

  -- The rule before epochs: the emulator sends one RESUME for each event
  -- and adds every GRANT, and the block counts the RESUMEs it is owed,
  -- restarting the grants only on the last one
  WRITTEN_OWED_COUNT:  false;

  -- Seeded fault: grants leave out the pages held
  MUTANT_IGNORE_HELD:  false;

  -- Seeded fault: the emulator begins no epoch on an ERROR of code 3
  MUTANT_IGNORE_ERROR: false;

  EPOCH_LAST: LINK_RESETS + CORE_RESETS + 2 * JOINT_RESETS;
  OWED_LAST:  LINK_RESETS + CORE_RESETS + 2 * JOINT_RESETS + 1;

-- ============================================================
-- Types
-- ============================================================

type
  Side:         0..1;
  RequestIndex: 0..REQUEST_COUNT;
  PageCount:    0..PAGE_COUNT;
  GrantCount:   0..2*PAGE_COUNT;
  Epoch:        0..EPOCH_LAST;

  LinkKind:     enum {HAND_REQUEST, HAND_RESPONSE, RESUME};
  PacketKind:   enum {REQUEST, READ_RESPONSE, ACK};
  NoticeKind:   enum {GRANT_FLIT, ERROR_FLIT};
  GrantState:   enum {WAIT, RUN};

  LinkMessage: record
    kind:  LinkKind;
    index: RequestIndex;
    epoch: Epoch;
  end;

  -- Emulator to block, whole messages
  Link: record
    count: 0..LINK_DEPTH;
    slot:  array [0..LINK_DEPTH-1] of LinkMessage;
  end;

  Packet: record
    kind:  PacketKind;
    index: RequestIndex;
  end;

  -- Lossless, in order, one each way
  Fabric: record
    count: 0..FABRIC_DEPTH;
    slot:  array [0..FABRIC_DEPTH-1] of Packet;
  end;

  -- GRANT and ERROR flits on their way to the emulator. Neighbouring
  -- GRANTs of one epoch are summed.
  Notice: record
    kind:     NoticeKind;
    request:  GrantCount;
    response: GrantCount;
    epoch:    Epoch;
  end;

  Notices: record
    count: 0..NOTICE_DEPTH;
    slot:  array [0..NOTICE_DEPTH-1] of Notice;
  end;

  -- Request 0 is a READ of the peer, the others are WRITEs. Packets taken
  -- after a core reset are discarded and counted in the stale fields.
  Block: record
    handed:           RequestIndex;
    sent:             RequestIndex;
    freed:            RequestIndex;
    responses:        0..1;
    received:         RequestIndex;
    reads:            0..1;
    ack_due:          boolean;
    held_request:     PageCount;
    held_response:    PageCount;
    stale_request:    PageCount;
    stale_response:   PageCount;
    granted_request:  GrantCount;
    granted_response: GrantCount;
    state:            GrantState;
    epoch:            Epoch;
    owed:             0..OWED_LAST;
  end;

  Emulator: record
    next:             RequestIndex;
    respond:          0..1;
    credit_request:   GrantCount;
    credit_response:  GrantCount;
    epoch:            Epoch;
    resume_due:       boolean;
    resumes:          0..OWED_LAST;
    stale_left:       0..STALE_COUNT;
  end;

var
  block:         array [Side] of Block;
  emulator:      array [Side] of Emulator;
  link:          array [Side] of Link;
  fabric:        array [Side] of Fabric;
  notices:       array [Side] of Notices;
  torn_down:     boolean;
  link_left:     0..LINK_RESETS;
  core_left:     0..CORE_RESETS;
  joint_left:    0..JOINT_RESETS;

-- ============================================================
-- Functions and procedures
-- ============================================================

function RequestPages(index: RequestIndex): PageCount;
begin
  if index = 0 then
    return 1;
  end;
  return LONGEST;
end;

function MessagePages(message: LinkMessage): PageCount;
begin
  if message.kind = HAND_REQUEST then
    return RequestPages(message.index);
  end;
  if message.kind = HAND_RESPONSE then
    return LONGEST;
  end;
  return 0;
end;

function FreePages(s: Side): PageCount;
begin
  return PAGE_COUNT - block[s].held_request - block[s].held_response;
end;

function Smaller(a: GrantCount; b: GrantCount): GrantCount;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function Spare(pool: GrantCount; held: GrantCount; granted: GrantCount): GrantCount;
begin
  if MUTANT_IGNORE_HELD then
    if granted >= pool then
      return 0;
    end;
    return pool - granted;
  end;
  if held + granted >= pool then
    return 0;
  end;
  return pool - held - granted;
end;

function LinkPages(s: Side; kind: LinkKind): GrantCount;
var total: GrantCount;
begin
  total := 0;
  for i: 0..LINK_DEPTH-1 do
    if i < link[s].count & link[s].slot[i].kind = kind then
      total := total + MessagePages(link[s].slot[i]);
    end;
  end;
  return total;
end;

function RequestsHeld(s: Side): GrantCount;
var total: GrantCount;
begin
  total := 0;
  for i: 0..REQUEST_COUNT-1 do
    if block[s].freed <= i & i < block[s].handed then
      total := total + RequestPages(i);
    end;
  end;
  return total;
end;

function ErrorWaiting(s: Side): boolean;
begin
  for i: 0..NOTICE_DEPTH-1 do
    if i < notices[s].count & notices[s].slot[i].kind = ERROR_FLIT then
      return true;
    end;
  end;
  return false;
end;

-- Whether the emulator adds a GRANT of this epoch while in the given one
function Accepted(grant: Epoch; present: Epoch): boolean;
begin
  return WRITTEN_OWED_COUNT | WRITTEN_ANY_EPOCH | grant = present;
end;

-- The largest credit count of one class that the emulator reaches while it
-- reads the notices now on their way
function Promised(s: Side; request: boolean): GrantCount;
var credit: 0..8*PAGE_COUNT;
var most:   0..8*PAGE_COUNT;
var epoch:  Epoch;
begin
  credit := request ? emulator[s].credit_request : emulator[s].credit_response;
  epoch  := emulator[s].epoch;
  most   := credit;
  for i: 0..NOTICE_DEPTH-1 do
    if i < notices[s].count then
      if notices[s].slot[i].kind = ERROR_FLIT then
        credit := 0;
        if epoch < EPOCH_LAST then
          epoch := epoch + 1;
        end;
      elsif Accepted(notices[s].slot[i].epoch, epoch) then
        credit := credit + (request ? notices[s].slot[i].request : notices[s].slot[i].response);
        if credit > most then
          most := credit;
        end;
      end;
    end;
  end;
  if most > 2*PAGE_COUNT then
    return 2*PAGE_COUNT;
  end;
  return most;
end;

procedure LinkPush(s: Side; kind: LinkKind; index: RequestIndex; epoch: Epoch);
begin
  link[s].slot[link[s].count].kind  := kind;
  link[s].slot[link[s].count].index := index;
  link[s].slot[link[s].count].epoch := epoch;
  link[s].count := link[s].count + 1;
end;

procedure LinkPop(s: Side);
begin
  for i: 0..LINK_DEPTH-2 do
    link[s].slot[i] := link[s].slot[i+1];
  end;
  undefine link[s].slot[LINK_DEPTH-1];
  link[s].count := link[s].count - 1;
end;

procedure FabricPush(s: Side; kind: PacketKind; index: RequestIndex);
begin
  fabric[s].slot[fabric[s].count].kind  := kind;
  fabric[s].slot[fabric[s].count].index := index;
  fabric[s].count := fabric[s].count + 1;
end;

procedure FabricPop(s: Side);
begin
  for i: 0..FABRIC_DEPTH-2 do
    fabric[s].slot[i] := fabric[s].slot[i+1];
  end;
  undefine fabric[s].slot[FABRIC_DEPTH-1];
  fabric[s].count := fabric[s].count - 1;
end;

procedure NoticePop(s: Side);
begin
  for i: 0..NOTICE_DEPTH-2 do
    notices[s].slot[i] := notices[s].slot[i+1];
  end;
  undefine notices[s].slot[NOTICE_DEPTH-1];
  notices[s].count := notices[s].count - 1;
end;

procedure ErrorPush(s: Side);
begin
  notices[s].slot[notices[s].count].kind     := ERROR_FLIT;
  notices[s].slot[notices[s].count].request  := 0;
  notices[s].slot[notices[s].count].response := 0;
  notices[s].slot[notices[s].count].epoch    := 0;
  notices[s].count := notices[s].count + 1;
end;

-- A core reset ends every connection. From then on only packets handed
-- with older credits flow, and the block discards each one that it takes.
procedure TearDown();
begin
  torn_down := true;
  for s: Side do
    fabric[s].count := 0;
    undefine fabric[s].slot;
    block[s].stale_request  := block[s].stale_request + block[s].held_request;
    block[s].stale_response := block[s].stale_response + block[s].held_response;
    block[s].responses      := 0;
    block[s].reads          := 0;
    block[s].ack_due        := false;
    emulator[s].respond := 0;
    emulator[s].next    := REQUEST_COUNT;
  end;
end;

-- The emulator clears its credits and begins a new epoch
procedure NewEpoch(s: Side);
begin
  emulator[s].credit_request  := 0;
  emulator[s].credit_response := 0;
  if WRITTEN_OWED_COUNT then
    emulator[s].resumes := emulator[s].resumes + 1;
  else
    emulator[s].epoch      := emulator[s].epoch + 1;
    emulator[s].resume_due := true;
  end;
end;

procedure CoreReset(s: Side);
begin
  block[s].held_request     := 0;
  block[s].held_response    := 0;
  block[s].stale_request    := 0;
  block[s].stale_response   := 0;
  block[s].granted_request  := 0;
  block[s].granted_response := 0;
  block[s].state            := WAIT;
  ErrorPush(s);
end;

function Settled(): boolean;
begin
  for s: Side do
    if emulator[s].respond != 0 | block[s].responses != 0 | block[s].ack_due |
       fabric[s].count != 0 | link[s].count != 0 | notices[s].count != 0 |
       block[s].stale_request + block[s].stale_response != 0 then
      return false;
    end;
    if !torn_down & block[s].freed != REQUEST_COUNT then
      return false;
    end;
  end;
  return true;
end;

-- Settled, with every RESUME sent and read and no grant left to send
function Quiet(): boolean;
begin
  if !Settled() then
    return false;
  end;
  for s: Side do
    if emulator[s].resume_due | emulator[s].resumes != 0 |
       (torn_down & emulator[s].stale_left > 0 & emulator[s].credit_request >= LONGEST) |
       (block[s].state = RUN &
        (Spare(POOL_REQUEST, block[s].held_request, block[s].granted_request) > 0 |
         Spare(POOL_RESPONSE, block[s].held_response, block[s].granted_response) > 0)) then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================
-- Start
-- ============================================================

-- Both resets have just been released: the emulator is in epoch 0 with its
-- RESUME unsent, and the ERROR flit of the power-up core reset is not
-- modelled
startstate
begin
  for s: Side do
    block[s].handed           := 0;
    block[s].sent             := 0;
    block[s].freed            := 0;
    block[s].responses        := 0;
    block[s].received         := 0;
    block[s].reads            := 0;
    block[s].ack_due          := false;
    block[s].held_request     := 0;
    block[s].held_response    := 0;
    block[s].stale_request    := 0;
    block[s].stale_response   := 0;
    block[s].granted_request  := 0;
    block[s].granted_response := 0;
    block[s].state            := WAIT;
    block[s].epoch            := 0;
    block[s].owed             := 1;
    emulator[s].next            := 0;
    emulator[s].respond         := 0;
    emulator[s].credit_request  := 0;
    emulator[s].credit_response := 0;
    emulator[s].epoch           := 0;
    emulator[s].resume_due      := !WRITTEN_FIVE_PAGES & !WRITTEN_OWED_COUNT;
    emulator[s].resumes         := (WRITTEN_FIVE_PAGES | !WRITTEN_OWED_COUNT) ? 0 : 1;
    emulator[s].stale_left      := STALE_COUNT;
    link[s].count    := 0;
    fabric[s].count  := 0;
    notices[s].count := 0;
  end;
  torn_down  := false;
  link_left  := LINK_RESETS;
  core_left  := CORE_RESETS;
  joint_left := JOINT_RESETS;
end;

-- ============================================================
-- Emulator
-- ============================================================

ruleset s: Side do

  rule "emulator hands a request"
    !torn_down & emulator[s].next < REQUEST_COUNT & link[s].count < LINK_DEPTH &
    !emulator[s].resume_due & emulator[s].resumes = 0 &
    (WRITTEN_FIVE_PAGES | emulator[s].credit_request >= RequestPages(emulator[s].next))
  ==>
  begin
    if !WRITTEN_FIVE_PAGES then
      emulator[s].credit_request := emulator[s].credit_request - RequestPages(emulator[s].next);
    end;
    LinkPush(s, HAND_REQUEST, emulator[s].next, 0);
    emulator[s].next := emulator[s].next + 1;
  end;

  rule "emulator hands a READ response"
    emulator[s].respond > 0 & link[s].count < LINK_DEPTH &
    !emulator[s].resume_due & emulator[s].resumes = 0 &
    (WRITTEN_FIVE_PAGES | emulator[s].credit_response >= LONGEST)
  ==>
  begin
    if !WRITTEN_FIVE_PAGES then
      emulator[s].credit_response := emulator[s].credit_response - LONGEST;
    end;
    LinkPush(s, HAND_RESPONSE, 0, 0);
    emulator[s].respond := emulator[s].respond - 1;
  end;

  -- After the connections end, the emulator can still spend its credits on
  -- packets that the block discards
  rule "emulator hands a packet after a core reset"
    torn_down & emulator[s].stale_left > 0 & link[s].count < LINK_DEPTH &
    !emulator[s].resume_due & emulator[s].resumes = 0 &
    emulator[s].credit_request >= LONGEST
  ==>
  begin
    emulator[s].credit_request := emulator[s].credit_request - LONGEST;
    LinkPush(s, HAND_REQUEST, 1, 0);
    emulator[s].stale_left := emulator[s].stale_left - 1;
  end;

  rule "emulator sends RESUME"
    emulator[s].resume_due & link[s].count < LINK_DEPTH
  ==>
  begin
    LinkPush(s, RESUME, 0, emulator[s].epoch);
    emulator[s].resume_due := false;
  end;

  -- One RESUME for each event, also when an earlier one is unsent
  rule "emulator sends an owed RESUME"
    emulator[s].resumes > 0 & link[s].count < LINK_DEPTH
  ==>
  begin
    LinkPush(s, RESUME, 0, 0);
    emulator[s].resumes := emulator[s].resumes - 1;
  end;

  rule "GRANT reaches the emulator"
    notices[s].count > 0 & notices[s].slot[0].kind = GRANT_FLIT
  ==>
  begin
    if Accepted(notices[s].slot[0].epoch, emulator[s].epoch) then
      emulator[s].credit_request  := emulator[s].credit_request + notices[s].slot[0].request;
      emulator[s].credit_response := emulator[s].credit_response + notices[s].slot[0].response;
    end;
    NoticePop(s);
  end;

  -- The ERROR flit of code 3 counts as sent when it leaves the block
  rule "ERROR of code 3 reaches the emulator"
    notices[s].count > 0 & notices[s].slot[0].kind = ERROR_FLIT
  ==>
  begin
    NoticePop(s);
    if !MUTANT_IGNORE_ERROR then
      NewEpoch(s);
    end;
    if WRITTEN_OWED_COUNT & block[s].owed < OWED_LAST then
      block[s].owed := block[s].owed + 1;
    end;
  end;

end;

-- ============================================================
-- Block
-- ============================================================

ruleset s: Side do

  -- Pages are taken for the whole packet at its PACKET flit
  rule "block takes the link head"
    link[s].count > 0 &
    (link[s].slot[0].kind = RESUME |
     (WRITTEN_FIVE_PAGES & FreePages(s) >= LONGEST) |
     (!WRITTEN_FIVE_PAGES & FreePages(s) >= MessagePages(link[s].slot[0])))
  ==>
  var pages: PageCount;
  begin
    pages := MessagePages(link[s].slot[0]);
    switch link[s].slot[0].kind
    case RESUME:
      if !WRITTEN_OWED_COUNT |
         (block[s].owed <= 1 & !ErrorWaiting(s)) then
        block[s].granted_request  := 0;
        block[s].granted_response := 0;
        block[s].state            := RUN;
        block[s].epoch            := link[s].slot[0].epoch;
      end;
      if block[s].owed > 0 then
        block[s].owed := block[s].owed - 1;
      end;
    case HAND_REQUEST:
      if torn_down then
        block[s].stale_request := block[s].stale_request + pages;
      else
        assert link[s].slot[0].index = block[s].handed "requests taken in order";
        block[s].handed := block[s].handed + 1;
      end;
      block[s].held_request    := block[s].held_request + pages;
      block[s].granted_request := block[s].granted_request - Smaller(block[s].granted_request, pages);
    case HAND_RESPONSE:
      if torn_down then
        block[s].stale_response := block[s].stale_response + pages;
      else
        block[s].responses := block[s].responses + 1;
      end;
      block[s].held_response    := block[s].held_response + pages;
      block[s].granted_response := block[s].granted_response - Smaller(block[s].granted_response, pages);
    end;
    LinkPop(s);
  end;

  rule "block discards a packet"
    block[s].stale_request + block[s].stale_response > 0
  ==>
  begin
    if block[s].stale_request > 0 then
      block[s].held_request  := block[s].held_request - 1;
      block[s].stale_request := block[s].stale_request - 1;
    else
      block[s].held_response  := block[s].held_response - 1;
      block[s].stale_response := block[s].stale_response - 1;
    end;
  end;

  rule "block grants"
    !WRITTEN_FIVE_PAGES & block[s].state = RUN &
    (Spare(POOL_REQUEST, block[s].held_request, block[s].granted_request) > 0 |
     Spare(POOL_RESPONSE, block[s].held_response, block[s].granted_response) > 0) &
    (notices[s].count < NOTICE_DEPTH |
     (notices[s].slot[NOTICE_DEPTH-1].kind = GRANT_FLIT &
      notices[s].slot[NOTICE_DEPTH-1].epoch = block[s].epoch))
  ==>
  var request: GrantCount;
  var response: GrantCount;
  var last: 0..NOTICE_DEPTH;
  begin
    request  := Spare(POOL_REQUEST, block[s].held_request, block[s].granted_request);
    response := Spare(POOL_RESPONSE, block[s].held_response, block[s].granted_response);
    block[s].granted_request  := block[s].granted_request + request;
    block[s].granted_response := block[s].granted_response + response;
    last := notices[s].count;
    if last > 0 & notices[s].slot[last-1].kind = GRANT_FLIT &
       notices[s].slot[last-1].epoch = block[s].epoch then
      notices[s].slot[last-1].request  := notices[s].slot[last-1].request + request;
      notices[s].slot[last-1].response := notices[s].slot[last-1].response + response;
    else
      notices[s].slot[last].kind     := GRANT_FLIT;
      notices[s].slot[last].request  := request;
      notices[s].slot[last].response := response;
      notices[s].slot[last].epoch    := block[s].epoch;
      notices[s].count := last + 1;
    end;
  end;

  rule "block sends a request"
    block[s].sent < block[s].handed & fabric[s].count < FABRIC_DEPTH & !torn_down
  ==>
  begin
    FabricPush(s, REQUEST, block[s].sent);
    block[s].sent := block[s].sent + 1;
  end;

  -- A READ response is freed once sent, and releases the held ACK
  rule "block sends a READ response"
    block[s].responses > 0 & fabric[s].count < FABRIC_DEPTH
  ==>
  begin
    assert block[s].reads > 0 "READ response without a READ";
    FabricPush(s, READ_RESPONSE, 0);
    block[s].responses     := block[s].responses - 1;
    block[s].held_response := block[s].held_response - LONGEST;
    block[s].reads         := block[s].reads - 1;
  end;

  -- The responder holds its ACK while a READ is outstanding
  rule "block sends an ACK"
    block[s].ack_due & block[s].reads = 0 & fabric[s].count < FABRIC_DEPTH
  ==>
  begin
    FabricPush(s, ACK, block[s].received);
    block[s].ack_due := false;
  end;

  rule "block receives a packet"
    fabric[1-s].count > 0
  ==>
  var packet: Packet;
  begin
    packet := fabric[1-s].slot[0];
    switch packet.kind
    case REQUEST:
      assert packet.index = block[s].received "peer requests in order";
      block[s].received := block[s].received + 1;
      if packet.index = 0 then
        block[s].reads := block[s].reads + 1;
        emulator[s].respond := emulator[s].respond + 1;
      else
        block[s].ack_due := true;
      end;
    case READ_RESPONSE:
      assert block[s].freed = 0 "READ response after its READ was freed";
      block[s].held_request := block[s].held_request - RequestPages(0);
      block[s].freed := 1;
    case ACK:
      assert block[s].freed >= 1 "ACK ahead of the READ response";
      for i: 0..REQUEST_COUNT-1 do
        if block[s].freed <= i & i < packet.index then
          block[s].held_request := block[s].held_request - RequestPages(i);
        end;
      end;
      if packet.index > block[s].freed then
        block[s].freed := packet.index;
      end;
    end;
    FabricPop(1-s);
  end;

end;

-- ============================================================
-- Resets of adapter 0
-- ============================================================

-- Whole messages in the FIFO are kept. GRANTs not yet sent are lost and an
-- ERROR of code 3 is sent again. The block keeps its held and granted
-- counts and waits for a RESUME.
rule "link reset"
  !WRITTEN_FIVE_PAGES & link_left > 0
==>
begin
  link_left := link_left - 1;
  NewEpoch(0);
  if ErrorWaiting(0) then
    notices[0].count := 0;
    undefine notices[0].slot;
    ErrorPush(0);
  else
    notices[0].count := 0;
    undefine notices[0].slot;
  end;
  block[0].state := WAIT;
  if WRITTEN_OWED_COUNT & block[0].owed < OWED_LAST then
    block[0].owed := block[0].owed + 1;
  end;
end;

-- The core side reads and drops the whole FIFO, RESUMEs included, and the
-- block sends an ERROR of code 3
rule "core reset"
  !WRITTEN_FIVE_PAGES & core_left > 0 & notices[0].count < NOTICE_DEPTH
==>
begin
  core_left := core_left - 1;
  if !torn_down then
    TearDown();
  end;
  for i: 0..LINK_DEPTH-1 do
    if i < link[0].count & link[0].slot[i].kind = RESUME & block[0].owed > 0 then
      block[0].owed := block[0].owed - 1;
    end;
  end;
  link[0].count := 0;
  undefine link[0].slot;
  CoreReset(0);
end;

-- Both FIFOs are emptied, and the ERROR of code 3 is the only flit left
-- toward the emulator
rule "core and link reset together"
  !WRITTEN_FIVE_PAGES & joint_left > 0
==>
begin
  joint_left := joint_left - 1;
  if !torn_down then
    TearDown();
  end;
  NewEpoch(0);
  link[0].count := 0;
  undefine link[0].slot;
  notices[0].count := 0;
  undefine notices[0].slot;
  CoreReset(0);
  block[0].owed := 1;
end;

-- The settled state keeps one rule enabled, so that only a stuck state
-- counts as a deadlock
rule "every request answered"
  Settled()
==>
begin
end;

-- ============================================================
-- Properties
-- ============================================================

invariant "held pages match the requests and responses"
  torn_down |
  forall s: Side do
    block[s].held_request = RequestsHeld(s) &
    block[s].held_response = LONGEST * block[s].responses
  end;

-- Pages that the emulator may still hand, or has handed, fit in each pool
invariant "promised pages within the pools"
  WRITTEN_FIVE_PAGES |
  forall s: Side do
    block[s].held_request + LinkPages(s, HAND_REQUEST) + Promised(s, true) <= POOL_REQUEST &
    block[s].held_response + LinkPages(s, HAND_RESPONSE) + Promised(s, false) <= POOL_RESPONSE
  end;

invariant "block held and granted within the pools"
  WRITTEN_FIVE_PAGES |
  forall s: Side do
    block[s].held_request + block[s].granted_request <= POOL_REQUEST &
    block[s].held_response + block[s].granted_response <= POOL_RESPONSE
  end;

invariant "no packet waits at the link head for pages"
  WRITTEN_FIVE_PAGES |
  forall s: Side do
    link[s].count = 0 | FreePages(s) >= MessagePages(link[s].slot[0])
  end;

-- Once nothing moves, the emulator holds both pools in its present epoch
invariant "grants restart after every reset"
  WRITTEN_FIVE_PAGES | !Quiet() | MUTANT_IGNORE_HELD |
  forall s: Side do
    emulator[s].credit_request + block[s].held_request = POOL_REQUEST &
    emulator[s].credit_response + block[s].held_response = POOL_RESPONSE
  end;

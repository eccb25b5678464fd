-- ==============================================================
-- tsa_grants.m   two adapters, transmit page grants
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
  LINK_RESETS:    1;

  -- The take rule before grants: the link FIFO is read only while the
  -- longest packet's pages are free, and the emulator hands without grants
  WRITTEN_FIVE_PAGES:  false;

  -- Every RESUME read restarts the grants, also one that answers an
  -- older link reset
  WRITTEN_ANY_RESUME:  false;

  -- Seeded fault: grants leave out the pages held
  MUTANT_IGNORE_HELD:  false;

-- ============================================================
-- Types
-- ============================================================

type
  Side:         0..1;
  RequestIndex: 0..REQUEST_COUNT;
  PageCount:    0..PAGE_COUNT;
  GrantCount:   0..2*PAGE_COUNT;

  LinkKind:     enum {HAND_REQUEST, HAND_RESPONSE, RESUME};
  PacketKind:   enum {REQUEST, READ_RESPONSE, ACK};
  GrantState:   enum {WAIT, RUN};

  LinkMessage: record
    kind:  LinkKind;
    index: RequestIndex;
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

  -- Request 0 is a READ of the peer, the others are WRITEs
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
    granted_request:  GrantCount;
    granted_response: GrantCount;
    state:            GrantState;
    owed:             0..LINK_RESETS+1;
  end;

  Emulator: record
    next:             RequestIndex;
    respond:          0..1;
    credit_request:   GrantCount;
    credit_response:  GrantCount;
    resumes:          0..LINK_RESETS+1;
  end;

  -- GRANT flits on their way to the emulator, summed
  Flying: record
    request:  GrantCount;
    response: GrantCount;
  end;

var
  block:       array [Side] of Block;
  emulator:    array [Side] of Emulator;
  link:        array [Side] of Link;
  fabric:      array [Side] of Fabric;
  flying:      array [Side] of Flying;
  resets_left: 0..LINK_RESETS;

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

procedure LinkPush(s: Side; kind: LinkKind; index: RequestIndex);
begin
  link[s].slot[link[s].count].kind  := kind;
  link[s].slot[link[s].count].index := index;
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

function Finished(): boolean;
begin
  for s: Side do
    if block[s].freed != REQUEST_COUNT | emulator[s].respond != 0 |
       block[s].responses != 0 | block[s].ack_due | fabric[s].count != 0 |
       LinkPages(s, HAND_REQUEST) + LinkPages(s, HAND_RESPONSE) != 0 then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================
-- Start
-- ============================================================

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
    block[s].granted_request  := 0;
    block[s].granted_response := 0;
    block[s].state            := WAIT;
    block[s].owed             := 1;
    emulator[s].next            := 0;
    emulator[s].respond         := 0;
    emulator[s].credit_request  := 0;
    emulator[s].credit_response := 0;
    emulator[s].resumes         := WRITTEN_FIVE_PAGES ? 0 : 1;
    link[s].count   := 0;
    fabric[s].count := 0;
    flying[s].request  := 0;
    flying[s].response := 0;
  end;
  resets_left := LINK_RESETS;
end;

-- ============================================================
-- Emulator
-- ============================================================

ruleset s: Side do

  rule "emulator hands a request"
    emulator[s].next < REQUEST_COUNT & link[s].count < LINK_DEPTH & emulator[s].resumes = 0 &
    (WRITTEN_FIVE_PAGES | emulator[s].credit_request >= RequestPages(emulator[s].next))
  ==>
  begin
    if !WRITTEN_FIVE_PAGES then
      emulator[s].credit_request := emulator[s].credit_request - RequestPages(emulator[s].next);
    end;
    LinkPush(s, HAND_REQUEST, emulator[s].next);
    emulator[s].next := emulator[s].next + 1;
  end;

  rule "emulator hands a READ response"
    emulator[s].respond > 0 & link[s].count < LINK_DEPTH & emulator[s].resumes = 0 &
    (WRITTEN_FIVE_PAGES | emulator[s].credit_response >= LONGEST)
  ==>
  begin
    if !WRITTEN_FIVE_PAGES then
      emulator[s].credit_response := emulator[s].credit_response - LONGEST;
    end;
    LinkPush(s, HAND_RESPONSE, 0);
    emulator[s].respond := emulator[s].respond - 1;
  end;

  -- One RESUME for each link reset, also when an earlier one is unsent
  rule "emulator sends RESUME"
    emulator[s].resumes > 0 & link[s].count < LINK_DEPTH
  ==>
  begin
    LinkPush(s, RESUME, 0);
    emulator[s].resumes := emulator[s].resumes - 1;
  end;

  rule "GRANT reaches the emulator"
    flying[s].request + flying[s].response > 0
  ==>
  begin
    emulator[s].credit_request  := emulator[s].credit_request + flying[s].request;
    emulator[s].credit_response := emulator[s].credit_response + flying[s].response;
    flying[s].request  := 0;
    flying[s].response := 0;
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
      if WRITTEN_ANY_RESUME | block[s].owed <= 1 then
        block[s].granted_request  := 0;
        block[s].granted_response := 0;
        block[s].state            := RUN;
      end;
      if block[s].owed > 0 then
        block[s].owed := block[s].owed - 1;
      end;
    case HAND_REQUEST:
      assert link[s].slot[0].index = block[s].handed "requests taken in order";
      block[s].held_request    := block[s].held_request + pages;
      block[s].granted_request := block[s].granted_request - Smaller(block[s].granted_request, pages);
      block[s].handed          := block[s].handed + 1;
    case HAND_RESPONSE:
      block[s].held_response    := block[s].held_response + pages;
      block[s].granted_response := block[s].granted_response - Smaller(block[s].granted_response, pages);
      block[s].responses        := block[s].responses + 1;
    end;
    LinkPop(s);
  end;

  rule "block grants"
    !WRITTEN_FIVE_PAGES & block[s].state = RUN &
    (Spare(POOL_REQUEST, block[s].held_request, block[s].granted_request) > 0 |
     Spare(POOL_RESPONSE, block[s].held_response, block[s].granted_response) > 0)
  ==>
  var request: GrantCount;
  var response: GrantCount;
  begin
    request  := Spare(POOL_REQUEST, block[s].held_request, block[s].granted_request);
    response := Spare(POOL_RESPONSE, block[s].held_response, block[s].granted_response);
    block[s].granted_request  := block[s].granted_request + request;
    block[s].granted_response := block[s].granted_response + response;
    flying[s].request  := flying[s].request + request;
    flying[s].response := flying[s].response + response;
  end;

  rule "block sends a request"
    block[s].sent < block[s].handed & fabric[s].count < FABRIC_DEPTH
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
-- Link reset of adapter 0
-- ============================================================

-- Whole messages in the FIFO are kept and GRANTs not yet sent are lost.
-- The block keeps its held and granted counts and waits for the RESUME.
rule "link reset"
  !WRITTEN_FIVE_PAGES & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  emulator[0].credit_request  := 0;
  emulator[0].credit_response := 0;
  emulator[0].resumes         := emulator[0].resumes + 1;
  flying[0].request  := 0;
  flying[0].response := 0;
  block[0].state := WAIT;
  block[0].owed  := block[0].owed + 1;
end;

-- The finished state keeps one rule enabled, so that only a stuck state
-- counts as a deadlock
rule "every request answered"
  Finished()
==>
begin
end;

-- ============================================================
-- Properties
-- ============================================================

invariant "held pages match the requests and responses"
  forall s: Side do
    block[s].held_request = RequestsHeld(s) &
    block[s].held_response = LONGEST * block[s].responses
  end;

-- Pages that the emulator may still hand, or has handed, fit in each pool
invariant "promised pages within the pools"
  WRITTEN_FIVE_PAGES |
  forall s: Side do
    block[s].held_request + LinkPages(s, HAND_REQUEST) + flying[s].request +
      emulator[s].credit_request <= POOL_REQUEST &
    block[s].held_response + LinkPages(s, HAND_RESPONSE) + flying[s].response +
      emulator[s].credit_response <= POOL_RESPONSE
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

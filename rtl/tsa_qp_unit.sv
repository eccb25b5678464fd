// ==============================================================
// tsa_qp_unit.sv   QP table, cache and update loop
// ==============================================================

module tsa_qp_unit
  import tsa_pkg::*;
#(
  parameter int QP_CACHE_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    clock_lo_active,
  output logic                    rx_ready,

  // Parsed frames
  input  logic                    header_valid,
  input  rx_header_t              header,
  input  logic                    end_valid,
  input  rx_end_t                 end_status,
  input  logic                    frame_room_valid,
  input  logic [1:0]              frame_room_tag,
  input  logic                    frame_room,

  // Response generator
  output logic                    resp_valid,
  output resp_request_t           resp_request,
  output logic                    resp_claim,
  input  logic                    resp_room,
  input  logic                    resp_cnp_room,
  output logic                    resp_release_valid,
  output logic [7:0]              resp_release_qpn,
  output logic                    resp_discard,

  // Verdicts to the receive half
  output logic                    verdict_valid,
  output logic [1:0]              verdict_tag,
  output logic                    verdict_deliver,
  output logic [7:0]              verdict_qpn,
  output logic [23:0]             verdict_psn,
  output logic [7:0]              verdict_opcode,
  output logic [10:0]             verdict_length,
  output logic                    verdict_duplicate,

  // Outstanding READs and notices
  output logic                    read_entry_valid,
  output logic [7:0]              read_entry_qpn,
  output logic [23:0]             read_entry_psn,
  output logic [23:0]             read_entry_count,
  output logic                    read_entry_duplicate,
  output logic                    read_cancel,
  input  logic                    read_room,
  output logic                    notice_valid,
  output logic [1:0]              notice_kind,
  output logic [7:0]              notice_qpn,
  output logic [23:0]             notice_psn,
  input  logic                    notice_room,

  // Control flits from the link
  input  logic                    link_event_valid,
  input  logic [127:0]            link_event_flit,
  output logic                    link_event_taken,

  // Transmit chains
  input  logic                    append_valid,
  input  logic [7:0]              append_qpn,
  input  logic [5:0]              append_page,
  input  logic [23:0]             append_psn,
  input  logic                    append_response,
  input  logic                    append_read,
  output logic                    append_taken,
  output logic                    append_result_valid,
  output logic [5:0]              append_result_page,
  output logic                    append_result_keep,
  output logic                    append_result_link,
  output logic [5:0]              append_result_tail,
  output logic                    append_result_ack_request,
  output logic                    walk_valid,
  output logic [7:0]              walk_qpn,
  output logic [5:0]              walk_head,
  output logic [23:0]             walk_limit,
  output logic [2:0]              walk_mode,
  input  logic                    walk_done_valid,
  input  logic [7:0]              walk_done_qpn,
  input  logic [5:0]              walk_done_head,
  input  logic                    walk_done_empty,
  output logic                    walk_done_taken,
  input  logic [63:0]             packet_waiting,
  input  logic [63:0]             packet_rnr,
  input  logic                    done_valid,
  input  logic [7:0]              done_qpn,
  input  logic                    done_read,
  output logic                    done_taken,

  // Configuration and commands
  input  logic [15:0]             cfg_timebase_hi,
  input  logic [15:0]             cfg_timebase_lo,
  input  logic [5:0]              cfg_retry_delay,
  input  logic [5:0]              cfg_rnr_delay,
  input  logic                    qp_command_valid,
  output logic                    qp_command_ready,
  input  logic [1:0]              qp_command_op,
  input  logic [7:0]              qp_command_qpn,
  input  logic [127:0]            qp_command_record,
  output logic                    qp_read_valid,
  output logic [127:0]            qp_read_record,

  output logic [COUNT_EVENTS-1:0] events
);

  localparam int WAYS       = QP_CACHE_ENTRIES;
  localparam int LEADS      = 8;
  localparam int BLOCK_BITS = $clog2(MTU_BYTES);

  // ============================================================
  // Records, events and codes
  // ============================================================

  typedef struct packed {
    logic        chn;
    logic [23:0] rqpn;
    logic [5:0]  tail;
    logic [5:0]  head;
    logic [5:0]  dln;
    logic [1:0]  state;
    logic [2:0]  read;
    logic [2:0]  rtry;
    logic [4:0]  pend;
    logic [23:0] msn;
    logic [23:0] upsn;
    logic [23:0] epsn;
  } qp_record_t;

  typedef enum logic [3:0] {
    EV_NONE        = 4'd0,
    EV_VERDICT     = 4'd1,
    EV_COMPLETION  = 4'd2,
    EV_SETUP       = 4'd3,
    EV_READ_RECORD = 4'd4,
    EV_REQUESTER   = 4'd5,
    EV_APPEND      = 4'd6,
    EV_WALK_DONE   = 4'd7,
    EV_TIMER       = 4'd8,
    EV_READ_DONE   = 4'd9,
    EV_SENT        = 4'd10
  } event_kind_t;

  typedef struct packed {
    event_kind_t kind;
    logic [7:0]  qpn;
    logic [23:0] psn;
    logic [23:0] arg_a;
    logic [23:0] arg_b;
    logic [23:0] arg_c;
    logic [5:0]  page;
    logic [2:0]  flags;
  } qp_event_t;

  // Requester event kinds
  localparam logic [2:0] REQ_ACK  = 3'd0;
  localparam logic [2:0] REQ_NAK  = 3'd1;
  localparam logic [2:0] REQ_RNR  = 3'd2;
  localparam logic [2:0] REQ_FREE = 3'd3;

  // Walk modes
  localparam logic [2:0] WALK_FREE        = 3'd0;
  localparam logic [2:0] WALK_FREE_REPLAY = 3'd1;
  localparam logic [2:0] WALK_FREE_ALL    = 3'd2;
  localparam logic [2:0] WALK_REPLAY_ALL  = 3'd3;
  localparam logic [2:0] WALK_FREE_MARK   = 3'd4;

  // Notice kinds
  localparam logic [1:0] NOTICE_ACKED   = 2'd0;
  localparam logic [1:0] NOTICE_ERROR   = 2'd1;
  localparam logic [1:0] NOTICE_CNP     = 2'd2;
  localparam logic [1:0] NOTICE_REFUSED = 2'd3;

  // Event sources, in priority order. Timer and requester events come
  // before the emulator's, because COMPLETION flits on uncached QPs would
  // otherwise hold the select stage while their fills wait behind receive
  // misses. The timer is picked only once its QP is cached, and its fill is
  // asked for directly, so that it never holds the select stage.
  // The timer also waits while the done queue holds an entry, because a
  // packet stops waiting in the cycle its sent event enters that queue and
  // the record keeps the old deadline until the event is applied. Only the
  // queue's head is visible here, so any entry holds the timer back. The
  // update loop checks source_valid again, which stops a timer event picked
  // in the cycle before the entry arrived.
  localparam int SOURCES     = 7;
  localparam int SRC_TIMER   = 0;
  localparam int SRC_WALK    = 1;
  localparam int SRC_DONE    = 2;
  localparam int SRC_REQUEST = 3;
  localparam int SRC_LINK    = 4;
  localparam int SRC_COMMAND = 5;
  localparam int SRC_APPEND  = 6;

  function automatic logic [WAYS-1:0] compare_tags(
    input logic [WAYS*8-1:0] tags,
    input logic [7:0]        qpn
  );
    for (int i = 0; i < WAYS; i++)
      compare_tags[i] = tags[i*8 +: 8] == qpn;
  endfunction

  function automatic logic [WAYS-1:0] lowest_way(input logic [WAYS-1:0] bits);
    lowest_way = bits & (~bits + 1'b1);
  endfunction

  // SEND or WRITE, last or only
  function automatic logic is_last_or_only(input logic [7:0] opcode);
    is_last_or_only = (opcode >= OP_SEND_FIRST + 8'd2 && opcode <= OP_SEND_ONLY_IMM) ||
                      (opcode >= OP_WRITE_FIRST + 8'd2 && opcode <= OP_WRITE_ONLY_IMM);
  endfunction

  // PSN behind a reference, modulo 2^24
  function automatic logic psn_behind(input logic [23:0] psn, input logic [23:0] reference);
    psn_behind = psn - reference >= 24'h800000;
  endfunction

  // Deadline passed. DLN holds the deadline modulo 64 ticks and the age counts
  // the 16-tick boundaries since it was set, up to 3. A deadline is at most 31
  // ticks after the tick at which it is set, so from age 3 it has passed, and
  // below that the age narrows how late it can be enough to read the modulus.
  function automatic logic tick_passed(input logic [5:0] now, input logic [5:0] deadline,
                                       input logic [1:0] age);
    logic [5:0] late;
    late = now - deadline;
    case (age)
      2'd3:    tick_passed = 1'b1;
      2'd2:    tick_passed = late < 6'd49;
      default: tick_passed = late < 6'd33;
    endcase
  endfunction

  // ============================================================
  // Table clear after reset
  // ============================================================

  logic       clearing_q;
  logic [7:0] clear_address_q;
  logic       ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing_q      <= 1'b1;
      clear_address_q <= '0;
      ready_q         <= 1'b0;
    end else begin
      if (clearing_q) begin
        clear_address_q <= clear_address_q + 8'd1;
        if (clear_address_q == 8'(QP_COUNT - 1))
          clearing_q <= 1'b0;
      end
      ready_q <= !clearing_q;
    end
  end

  assign rx_ready = ready_q;

  // ============================================================
  // Time base and deadlines
  // ============================================================

  logic [15:0] tick_count_q;
  logic [5:0]  now_q;
  logic [5:0]  deadline_retry_q;
  logic [5:0]  deadline_rnr_q;
  logic [15:0] tick_period;

  assign tick_period = clock_lo_active ? cfg_timebase_lo : cfg_timebase_hi;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count_q     <= '0;
      now_q            <= '0;
      deadline_retry_q <= '0;
      deadline_rnr_q   <= '0;
    end else begin
      if (tick_count_q + 16'd1 >= tick_period) begin
        tick_count_q <= '0;
        now_q        <= now_q + 6'd1;
      end else begin
        tick_count_q <= tick_count_q + 16'd1;
      end
      deadline_retry_q <= now_q + cfg_retry_delay;
      deadline_rnr_q   <= now_q + cfg_rnr_delay;
    end
  end

  // ============================================================
  // Deadline ages
  // ============================================================

  // The loop's setting of a deadline clears its QP's age a cycle later, and
  // until then age_of() gives the cleared value. A boundary in either of
  // the two cycles counts, and at least 512 cycles lie between boundaries.
  logic        age_boundary;
  logic        age_boundary_q;
  logic        deadline_set;
  logic        age_clear_q;
  logic [7:0]  age_clear_qpn_q;
  logic [1:0]  age_q [QP_COUNT];
  logic [1:0]  age_cleared;

  assign age_boundary = tick_count_q + 16'd1 >= tick_period && now_q[3:0] == 4'hF;
  assign age_cleared  = {1'b0, age_boundary_q};

  function automatic logic [1:0] age_of(input logic [7:0] qpn);
    age_of = (age_clear_q && age_clear_qpn_q == qpn) ? age_cleared : age_q[qpn];
  endfunction

  // ============================================================
  // Cache entries
  // ============================================================

  qp_record_t          entry_q [WAYS];
  logic [WAYS*8-1:0]   tag_q;
  logic [WAYS-1:0]     valid_q;
  logic [WAYS-1:0]     filling_q;
  logic [WAYS-1:0]     used_q;

  // Fill pipeline
  logic                writeback_q;
  logic [7:0]          writeback_tag_q;
  logic [WAYS-1:0]     writeback_way_q;
  logic                read_pending_q;
  logic                read_for_fill_q;
  logic [WAYS-1:0]     read_way_q;
  logic [8:0]          read_fields_q;
  logic                install;

  assign install = read_pending_q && read_for_fill_q;

  logic [WAYS-1:0]     present_ways;
  assign present_ways = valid_q | (install ? read_way_q : '0);

  // ============================================================
  // Frame slots, one a tag
  // ============================================================

  logic [3:0]          slot_header_q;
  logic [3:0]          slot_qpn_ok_q;
  logic [3:0]          slot_ended_q;
  logic [3:0]          slot_end_ok_q;
  logic [3:0]          slot_room_q;
  logic [3:0]          slot_need_fill_q;
  logic [3:0]          slot_assigned_q;
  logic [WAYS-1:0]     slot_way_q [4];
  logic [7:0]          slot_qpn_q [4];
  logic [7:0]          slot_opcode_q [4];
  logic [23:0]         slot_psn_q [4];
  logic [23:0]         slot_next_epsn_q [4];
  logic [23:0]         slot_advance_q [4];
  logic [7:0]          slot_syndrome_q [4];
  logic [10:0]         slot_length_q [4];
  logic [3:0]          slot_ack_request_q;
  logic [3:0]          slot_ecn_q;
  logic [1:0]          verdict_pointer_q;

  // Front slot: the one at the verdict pointer, registered a cycle ahead
  logic                front_header_q;
  logic                front_qpn_ok_q;
  logic                front_ended_q;
  logic                front_end_ok_q;
  logic                front_room_q;
  logic                front_assigned_q;
  logic [WAYS-1:0]     front_way_q;
  logic [7:0]          front_qpn_q;
  logic [7:0]          front_opcode_q;
  logic [23:0]         front_psn_q;
  logic [23:0]         front_next_epsn_q;
  logic [23:0]         front_advance_q;
  logic [7:0]          front_syndrome_q;
  logic [10:0]         front_length_q;
  logic                front_ack_request_q;
  logic                front_ecn_q;
  logic                front_request_q;
  logic                front_read_q;
  logic                front_read_response_q;
  logic                front_read_last_q;
  logic                front_acknowledge_q;
  logic                front_cnp_q;
  logic                front_last_or_only_q;

  // Header lookup
  logic [WAYS-1:0]     header_match;
  logic                header_qpn_ok;
  logic [23:0]         header_advance;
  logic [31:0]         header_blocks;
  logic                header_read;
  logic [31-BLOCK_BITS:0] header_whole_blocks;
  logic                header_round_up;
  logic [23:0]         header_next_epsn;

  assign header_match           = compare_tags(tag_q, header.qpn[7:0]) & (valid_q | filling_q);
  assign header_qpn_ok          = header.qpn[23:8] == 16'd0;
  assign header_blocks          = (header.dma_length - 32'd1) >> $clog2(MTU_BYTES);
  assign header_advance         = (header.opcode != OP_READ_REQUEST) ? 24'd1 :
                                  (header.dma_length == 32'd0) ? 24'd1 :
                                  header_blocks[23:0] + 24'd1;

  // The next EPSN is taken in one adder, PSN plus the whole blocks plus a
  // carry for a part block, because a decrement and a second adder in
  // series missed the clock on the way to the front slot.
  assign header_read            = header.opcode == OP_READ_REQUEST;
  assign header_whole_blocks    = header_read ? header.dma_length[31:BLOCK_BITS] : '0;
  assign header_round_up        = !header_read || header.dma_length[BLOCK_BITS-1:0] != '0 ||
                                  header.dma_length[31:BLOCK_BITS] == '0;
  assign header_next_epsn       = header.psn + 24'(header_whole_blocks) + 24'(header_round_up);

  // Verdict readiness
  logic [1:0]          vp;
  logic                verdict_incoming;
  logic                verdict_ended;
  logic                verdict_end_ok;
  logic                verdict_needs_qp;
  logic                verdict_cached;
  logic                verdict_ready;

  assign vp               = verdict_pointer_q;
  assign verdict_incoming = end_valid && end_status.tag == vp;
  assign verdict_ended    = front_ended_q || verdict_incoming;
  assign verdict_end_ok   = front_ended_q ? front_end_ok_q :
                            (end_status.frame_ok && end_status.roce_ok && end_status.icrc_ok);
  assign verdict_needs_qp = front_header_q && front_qpn_ok_q && verdict_end_ok;
  assign verdict_cached   = front_assigned_q && |(front_way_q & valid_q);
  assign verdict_ready    = ready_q && verdict_ended && (!verdict_needs_qp || verdict_cached);

  // ============================================================
  // READs in the transmit chains, oldest first for each QP
  // ============================================================

  // lead_older_q[i][j] is set while entry j is older than entry i
  logic [LEADS-1:0]    lead_valid_q;
  logic [LEADS-1:0]    lead_started_q;
  logic [7:0]          lead_qpn_q [LEADS];
  logic [23:0]         lead_psn_q [LEADS];
  logic [LEADS-1:0]    lead_older_q [LEADS];
  logic [LEADS-1:0]    lead_free;
  logic                lead_full;

  assign lead_free = ~lead_valid_q & (lead_valid_q + 1'b1);
  assign lead_full = &lead_valid_q;

  // ============================================================
  // Event sources
  // ============================================================

  qp_event_t           source_event [SOURCES];
  logic [SOURCES-1:0]  source_valid;
  logic [SOURCES-1:0]  source_chain;
  logic [SOURCES-1:0]  source_taken;

  // Requester events from received responses
  localparam int REQUEST_DEPTH = 4;

  logic [7:0]          request_qpn_q [REQUEST_DEPTH];
  logic [2:0]          request_kind_q [REQUEST_DEPTH];
  logic [23:0]         request_psn_q [REQUEST_DEPTH];
  logic [1:0]          request_head_q;
  logic [2:0]          request_count_q;

  // Timer expiry found by the sweep
  logic                timer_valid_q;
  logic [7:0]          timer_qpn_q;
  logic [1:0]          timer_age_q;
  logic [1:0]          timer_age;
  logic [WAYS-1:0]     timer_match;
  logic                timer_present;
  logic                timer_fill;

  assign timer_match   = compare_tags(tag_q, timer_qpn_q);
  assign timer_present = |(timer_match & present_ways);
  assign timer_fill    = timer_valid_q && !(|(timer_match & (valid_q | filling_q)));

  // The timer QP's age, taken a cycle early and brought up to date
  always_ff @(posedge clk) begin
    timer_age_q <= age_of(timer_qpn_q);
  end

  always_comb begin
    if (age_clear_q && age_clear_qpn_q == timer_qpn_q)
      timer_age = age_cleared;
    else if (age_boundary_q && timer_age_q != 2'd3)
      timer_age = timer_age_q + 2'd1;
    else
      timer_age = timer_age_q;
  end

  logic [3:0]          link_type;
  assign link_type = link_event_flit[127:124];

  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      source_event[s] = '0;

    source_event[SRC_WALK].kind     = EV_WALK_DONE;
    source_event[SRC_WALK].qpn      = walk_done_qpn;
    source_event[SRC_WALK].page     = walk_done_head;
    source_event[SRC_WALK].flags[0] = walk_done_empty;

    source_event[SRC_DONE].kind     = done_read ? EV_READ_DONE : EV_SENT;
    source_event[SRC_DONE].qpn      = done_qpn;

    source_event[SRC_LINK].kind     = (link_type == FLIT_QP_SETUP) ? EV_SETUP : EV_COMPLETION;
    source_event[SRC_LINK].qpn      = link_event_flit[7:0];
    source_event[SRC_LINK].arg_a    = (link_type == FLIT_QP_SETUP) ? link_event_flit[71:48] :
                                      {8'd0, link_event_flit[39:24]};
    source_event[SRC_LINK].arg_b    = link_event_flit[95:72];
    source_event[SRC_LINK].arg_c    = link_event_flit[47:24];
    source_event[SRC_LINK].flags[0] = link_event_flit[96];

    source_event[SRC_COMMAND].kind     = (qp_command_op == 2'd2) ? EV_READ_RECORD : EV_SETUP;
    source_event[SRC_COMMAND].qpn      = qp_command_qpn;
    source_event[SRC_COMMAND].arg_a    = qp_command_record[23:0];
    source_event[SRC_COMMAND].arg_b    = qp_command_record[47:24];
    source_event[SRC_COMMAND].arg_c    = qp_command_record[126:103];
    source_event[SRC_COMMAND].flags[0] = qp_command_op == 2'd1;

    source_event[SRC_REQUEST].kind  = EV_REQUESTER;
    source_event[SRC_REQUEST].qpn   = request_qpn_q[request_head_q];
    source_event[SRC_REQUEST].psn   = request_psn_q[request_head_q];
    source_event[SRC_REQUEST].flags = request_kind_q[request_head_q];

    source_event[SRC_APPEND].kind     = EV_APPEND;
    source_event[SRC_APPEND].qpn      = append_qpn;
    source_event[SRC_APPEND].psn      = append_psn;
    source_event[SRC_APPEND].page     = append_page;
    source_event[SRC_APPEND].flags[0] = append_response;
    source_event[SRC_APPEND].flags[1] = append_read;

    source_event[SRC_TIMER].kind = EV_TIMER;
    source_event[SRC_TIMER].qpn  = timer_qpn_q;
  end

  assign source_valid[SRC_WALK]    = walk_done_valid;
  assign source_valid[SRC_DONE]    = done_valid;
  assign source_valid[SRC_LINK]    = link_event_valid;
  assign source_valid[SRC_COMMAND] = qp_command_valid && qp_command_op != 2'd0;
  assign source_valid[SRC_REQUEST] = request_count_q != 3'd0;
  assign source_valid[SRC_APPEND]  = append_valid && !(append_read && lead_full);
  assign source_valid[SRC_TIMER]   = timer_valid_q && timer_present && !done_valid;

  // Events that may start a chain walk wait while one is in flight
  assign source_chain[SRC_WALK]    = 1'b0;
  assign source_chain[SRC_DONE]    = 1'b0;
  assign source_chain[SRC_LINK]    = link_type == FLIT_QP_SETUP;
  assign source_chain[SRC_COMMAND] = qp_command_op != 2'd2;
  assign source_chain[SRC_REQUEST] = 1'b1;
  assign source_chain[SRC_APPEND]  = 1'b1;
  assign source_chain[SRC_TIMER]   = 1'b1;

  assign walk_done_taken  = source_taken[SRC_WALK];
  assign done_taken       = source_taken[SRC_DONE];
  assign link_event_taken = source_taken[SRC_LINK];
  assign qp_command_ready = source_taken[SRC_COMMAND];
  assign append_taken     = source_taken[SRC_APPEND];

  // ============================================================
  // Selection stage: pick a source and match its tag
  // ============================================================

  logic                walk_busy_q;
  logic                error_follow_q;
  logic                chain_hold;
  logic [SOURCES-1:0]  source_eligible;
  logic [SOURCES-1:0]  source_pick;
  qp_event_t           pick_event;
  logic [WAYS-1:0]     pick_match;
  logic                select_valid_q;
  logic [SOURCES-1:0]  select_source_q;
  logic                select_hit_q;
  logic [WAYS-1:0]     select_way_q;

  assign chain_hold      = walk_busy_q || !notice_room || error_follow_q;
  assign source_eligible = source_valid & ~source_taken &
                           ~(source_chain & {SOURCES{chain_hold}}) &
                           {SOURCES{ready_q}};
  assign source_pick     = source_eligible & (~source_eligible + 1'b1);

  always_comb begin
    pick_event = '0;
    for (int s = 0; s < SOURCES; s++)
      if (source_pick[s])
        pick_event = pick_event | source_event[s];
  end

  assign pick_match = compare_tags(tag_q, pick_event.qpn) & present_ways;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid_q  <= 1'b0;
      select_source_q <= '0;
      select_hit_q    <= 1'b0;
      select_way_q    <= '0;
    end else begin
      select_valid_q  <= |source_eligible;
      select_source_q <= source_pick;
      select_hit_q    <= |pick_match;
      select_way_q    <= pick_match;
    end
  end

  qp_event_t           select_event;
  logic                select_chain;

  always_comb begin
    select_event = '0;
    for (int s = 0; s < SOURCES; s++)
      if (select_source_q[s])
        select_event = select_event | source_event[s];
  end

  assign select_chain = |(select_source_q & source_chain);

  // ============================================================
  // Update loop: one event a cycle, read, decide, write back
  // ============================================================

  logic                take_verdict;
  logic                take_select;
  logic                loop_valid;
  qp_event_t           loop_event;
  logic [WAYS-1:0]     loop_way;
  qp_record_t          verdict_record;
  qp_record_t          select_record;
  qp_record_t          current;
  qp_record_t          updated;
  logic                loop_write;

  assign take_verdict = verdict_ready;
  assign take_select  = !take_verdict && select_valid_q && select_hit_q &&
                        |(select_way_q & valid_q) &&
                        |(select_source_q & source_valid) &&
                        !(select_chain && chain_hold);
  assign loop_valid   = take_verdict || take_select;
  assign source_taken = take_select ? select_source_q : '0;

  always_comb begin
    loop_event = select_event;
    if (take_verdict) begin
      loop_event       = '0;
      loop_event.kind  = EV_VERDICT;
      loop_event.qpn   = front_qpn_q;
      loop_event.psn   = front_psn_q;
      loop_event.arg_a = front_next_epsn_q;
      loop_event.arg_b = front_advance_q;
    end
  end

  // Both candidates' records are read before the choice between them,
  // so that the verdict's readiness does not gate the record read.
  always_comb begin
    verdict_record = '0;
    select_record  = '0;
    for (int i = 0; i < WAYS; i++) begin
      if (front_way_q[i])
        verdict_record = verdict_record | entry_q[i];
      if (select_way_q[i])
        select_record = select_record | entry_q[i];
    end
  end

  assign loop_way = take_verdict ? front_way_q : select_way_q;
  assign current  = take_verdict ? verdict_record : select_record;

  // Verdict compares
  logic                in_sequence;
  logic                duplicate;
  logic                at_upsn;
  logic                verdict_live;

  assign in_sequence  = front_psn_q == verdict_record.epsn;
  assign duplicate    = psn_behind(front_psn_q, verdict_record.epsn);
  assign at_upsn      = front_psn_q == verdict_record.upsn;
  assign verdict_live = verdict_record.state == QP_READY || verdict_record.state == QP_NAK_SENT;

  // Compares of the other events
  logic [23:0]         upsn_distance;
  logic                behind_upsn;
  logic                deadline_passed;
  logic                qp_live;
  logic                head_waiting;
  logic                head_marked;

  assign upsn_distance   = select_event.psn - select_record.upsn;
  assign behind_upsn     = upsn_distance[23];
  assign deadline_passed = tick_passed(now_q, select_record.dln, timer_age);
  assign qp_live         = select_record.state == QP_READY || select_record.state == QP_NAK_SENT;
  assign head_waiting    = packet_waiting[select_record.head];
  assign head_marked     = packet_rnr[select_record.head];

  // Oldest READ of each candidate's QP still waiting for responses. The
  // matches are taken a cycle ahead from the table as this cycle leaves it.
  logic [LEADS-1:0]    verdict_lead_match_q;
  logic [LEADS-1:0]    verdict_lead_pick_q;
  logic [LEADS-1:0]    select_lead_match_q;
  logic [LEADS-1:0]    select_lead_pick_q;
  logic [LEADS-1:0]    lead_match;
  logic [LEADS-1:0]    lead_pick;
  logic                verdict_lead_found;
  logic                verdict_lead_started;
  logic [23:0]         verdict_lead_psn;
  logic                select_lead_found;
  logic                select_lead_started;
  logic [23:0]         select_lead_psn;
  logic                at_lead;
  logic                lead_reached;
  logic                response_in_order;

  always_comb begin
    verdict_lead_psn     = '0;
    verdict_lead_started = 1'b0;
    select_lead_psn      = '0;
    select_lead_started  = 1'b0;
    for (int i = 0; i < LEADS; i++) begin
      if (verdict_lead_pick_q[i]) begin
        verdict_lead_psn     = verdict_lead_psn | lead_psn_q[i];
        verdict_lead_started = verdict_lead_started | lead_started_q[i];
      end
      if (select_lead_pick_q[i]) begin
        select_lead_psn     = select_lead_psn | lead_psn_q[i];
        select_lead_started = select_lead_started | lead_started_q[i];
      end
    end
  end

  assign verdict_lead_found = |verdict_lead_match_q;
  assign select_lead_found  = |select_lead_match_q;
  assign lead_match         = take_verdict ? verdict_lead_match_q : select_lead_match_q;
  assign lead_pick          = take_verdict ? verdict_lead_pick_q : select_lead_pick_q;
  assign at_lead            = front_psn_q == verdict_lead_psn;

  // A READ response is taken at the oldest READ's first PSN before any of
  // its responses, or at UPSN inside that READ afterwards
  assign response_in_order = verdict_lead_found &&
                             (at_lead ? !verdict_lead_started :
                                        (at_upsn && !psn_behind(front_psn_q, verdict_lead_psn)));

  // The walk of an ACK reaches the READ at its PSN, that of a NAK or RNR NAK
  // only behind it
  assign lead_reached = select_lead_found &&
                        ((select_event.flags == REQ_ACK) ?
                           !psn_behind(select_event.psn, select_lead_psn) :
                           psn_behind(select_lead_psn, select_event.psn));

  // Verdict context
  logic                op_request;
  logic                op_read;
  logic                op_read_response;
  logic                op_read_last;
  logic                op_acknowledge;
  logic                op_cnp;
  logic                op_last_or_only;
  logic                frame_checked;
  logic [2:0]          syndrome_class;
  logic                request_full;
  logic                request_coalesce;

  assign op_request       = front_request_q;
  assign op_read          = front_read_q;
  assign op_read_response = front_read_response_q;
  assign op_read_last     = front_read_last_q;
  assign op_acknowledge   = front_acknowledge_q;
  assign op_cnp           = front_cnp_q;
  assign op_last_or_only  = front_last_or_only_q;
  assign frame_checked    = verdict_needs_qp;
  assign syndrome_class   = front_syndrome_q[7:5];

  // Loop decisions
  logic                want_response;
  resp_kind_t          response_kind;
  logic [23:0]         response_psn;
  logic [23:0]         response_msn;
  logic [7:0]          response_syndrome;
  logic                want_cnp;
  logic                deliver;
  logic                deliver_duplicate;
  logic                want_read_entry;
  logic                want_notice;
  logic [1:0]          want_notice_kind;
  logic [23:0]         want_notice_psn;
  logic                want_error_follow;
  logic                want_walk;
  logic [2:0]          want_walk_mode;
  logic [23:0]         want_walk_limit;
  logic                want_append_result;
  logic                append_keep;
  logic                append_link;
  logic                append_ack_request;
  logic                want_request_push;
  logic [2:0]          request_push_kind;
  logic [23:0]         request_push_psn;
  logic                want_release;
  logic                want_discard;
  logic                want_read_record;
  logic                count_dropped;
  logic                count_cnp_received;
  logic                count_retry;
  logic                count_failure;
  logic                clear_walk_busy;
  logic                lead_allocate;
  logic                lead_start;
  logic                lead_retire;
  logic                lead_clear;
  logic                retry_charge;

  always_comb begin
    updated            = current;
    loop_write         = 1'b0;
    want_response      = 1'b0;
    response_kind      = RESP_ACK;
    response_psn       = loop_event.psn;
    response_msn       = current.msn;
    response_syndrome  = 8'h1F;
    want_cnp           = 1'b0;
    deliver            = 1'b0;
    deliver_duplicate  = 1'b0;
    want_read_entry    = 1'b0;
    want_notice        = 1'b0;
    want_notice_kind   = NOTICE_ACKED;
    want_notice_psn    = loop_event.psn;
    want_error_follow  = 1'b0;
    want_walk          = 1'b0;
    want_walk_mode     = WALK_FREE;
    want_walk_limit    = loop_event.psn;
    want_append_result = 1'b0;
    append_keep        = 1'b0;
    append_link        = 1'b0;
    append_ack_request = 1'b0;
    want_request_push  = 1'b0;
    request_push_kind  = REQ_ACK;
    request_push_psn   = loop_event.psn;
    want_release       = 1'b0;
    want_discard       = 1'b0;
    want_read_record   = 1'b0;
    count_dropped      = 1'b0;
    count_cnp_received = 1'b0;
    count_retry        = 1'b0;
    count_failure      = 1'b0;
    clear_walk_busy    = 1'b0;
    lead_allocate      = 1'b0;
    lead_start         = 1'b0;
    lead_retire        = 1'b0;
    lead_clear         = 1'b0;
    retry_charge       = 1'b0;
    deadline_set       = 1'b0;

    if (loop_valid) begin
      case (loop_event.kind)

        // Receive verdict
        EV_VERDICT: begin
          if (frame_checked && !verdict_live) begin
            count_dropped = 1'b1;
          end else if (frame_checked && op_request) begin
            loop_write = 1'b1;
            if (in_sequence) begin
              if (!resp_room) begin
                count_dropped = 1'b1;
              end else if (front_room_q && verdict_record.pend != 5'd31 &&
                           (!op_read || (verdict_record.read != 3'd7 && read_room))) begin
                deliver         = 1'b1;
                want_read_entry = op_read;
                updated.epsn    = front_next_epsn_q;
                updated.pend    = verdict_record.pend + 5'd1;
                updated.state   = QP_READY;
                if (op_read) begin
                  updated.read = verdict_record.read + 3'd1;
                  updated.msn  = verdict_record.msn + 24'd1;
                end else if (op_last_or_only) begin
                  updated.msn  = verdict_record.msn + 24'd1;
                end
                if (!op_read && (front_ack_request_q || op_last_or_only)) begin
                  want_response = 1'b1;
                  response_msn  = updated.msn;
                end
                want_cnp = front_ecn_q;
              end else begin
                want_response     = 1'b1;
                response_kind     = RESP_NAK_RNR;
                response_syndrome = {3'b001, cfg_rnr_delay[4:0]};
              end
            end else if (!duplicate) begin
              if (verdict_record.state == QP_READY && resp_room) begin
                want_response     = 1'b1;
                response_kind     = RESP_NAK_SEQ;
                response_psn      = verdict_record.epsn;
                response_syndrome = 8'h60;
                updated.state     = QP_NAK_SENT;
              end
            end else if (op_read) begin
              // A duplicate READ counts as a new one, or is dropped silently
              if (!resp_room) begin
                count_dropped = 1'b1;
              end else if (front_room_q && verdict_record.pend != 5'd31 && verdict_record.read != 3'd7 &&
                           read_room) begin
                deliver           = 1'b1;
                deliver_duplicate = 1'b1;
                want_read_entry   = 1'b1;
                updated.read      = verdict_record.read + 3'd1;
                updated.pend      = verdict_record.pend + 5'd1;
              end
            end else if (resp_room) begin
              want_response = 1'b1;
              response_psn  = verdict_record.epsn - 24'd1;
            end
          end else if (frame_checked && op_read_response) begin
            // The walk frees the requests ahead of the READ, and the READ
            // itself at its last response. A response that cannot queue its
            // walk is not taken, as if the fabric had lost it.
            if (front_room_q && verdict_record.chn && response_in_order &&
                (!(at_lead || op_read_last) || !request_full)) begin
              loop_write        = 1'b1;
              deliver           = 1'b1;
              updated.upsn      = front_psn_q + 24'd1;
              updated.rtry      = '0;
              updated.dln       = deadline_retry_q;
              deadline_set      = 1'b1;
              lead_start        = 1'b1;
              lead_retire       = op_read_last;
              want_request_push = at_lead || op_read_last;
              request_push_kind = REQ_FREE;
              request_push_psn  = op_read_last ? front_psn_q : verdict_lead_psn - 24'd1;
            end
          end else if (frame_checked && op_acknowledge) begin
            if (syndrome_class == 3'b000) begin
              want_request_push = 1'b1;
              request_push_kind = REQ_ACK;
            end else if (syndrome_class == 3'b001) begin
              want_request_push = 1'b1;
              request_push_kind = REQ_RNR;
            end else if (front_syndrome_q == 8'h60) begin
              want_request_push = 1'b1;
              request_push_kind = REQ_NAK;
            end
          end else if (frame_checked && op_cnp) begin
            count_cnp_received = 1'b1;
            want_notice        = 1'b1;
            want_notice_kind   = NOTICE_CNP;
          end
          if (want_request_push && request_full && !request_coalesce) begin
            want_request_push = 1'b0;
            count_dropped     = 1'b1;
          end
        end

        // Emulator consumed deliveries
        EV_COMPLETION: begin
          if (qp_live) begin
            loop_write = 1'b1;
            if (select_event.arg_a >= {19'd0, select_record.pend})
              updated.pend = 5'd0;
            else
              updated.pend = select_record.pend - select_event.arg_a[4:0];
          end
        end

        // Set-up and tear-down. Held responses are discarded, because no
        // READ of the old set-up can release them any more.
        EV_SETUP: begin
          loop_write    = 1'b1;
          updated.state = select_event.flags[0] ? QP_READY : QP_FREE;
          if (select_event.flags[0]) begin
            updated.epsn = select_event.arg_a;
            updated.upsn = select_event.arg_b;
            updated.rqpn = select_event.arg_c;
            updated.msn  = '0;
            updated.pend = '0;
            updated.rtry = '0;
            updated.read = '0;
            updated.dln  = '0;
          end
          want_discard = select_record.read != 3'd0;
          lead_clear   = 1'b1;
          if (select_record.chn) begin
            want_walk      = 1'b1;
            want_walk_mode = WALK_FREE_ALL;
          end
        end

        EV_READ_RECORD: begin
          want_read_record = 1'b1;
        end

        // Acknowledgments for the transmit chain. A walk that would reach a
        // READ still waiting for responses frees the requests ahead of it and
        // sends the chain again from it. An ACK reports those requests with
        // an ACKED notice of the PSN before the READ. They exist only while
        // the READ has no response and lies ahead of UPSN, because a taken
        // response frees them itself.
        EV_REQUESTER: begin
          if (qp_live && select_record.chn) begin
            if (select_event.flags == REQ_FREE) begin
              want_walk       = 1'b1;
              want_walk_mode  = WALK_FREE;
              want_walk_limit = select_event.psn;
            end else if (!behind_upsn && lead_reached) begin
              loop_write      = 1'b1;
              updated.upsn    = select_lead_started ? select_record.upsn : select_lead_psn;
              updated.dln     = deadline_retry_q;
              deadline_set    = 1'b1;
              want_walk       = 1'b1;
              want_walk_mode  = WALK_FREE_REPLAY;
              want_walk_limit = select_lead_psn - 24'd1;
              retry_charge    = 1'b1;
              if (select_event.flags == REQ_ACK && !select_lead_started &&
                  select_lead_psn != select_record.upsn) begin
                want_notice      = 1'b1;
                want_notice_kind = NOTICE_ACKED;
                want_notice_psn  = select_lead_psn - 24'd1;
              end
            end else if (!behind_upsn) begin
              loop_write      = 1'b1;
              want_walk       = 1'b1;
              want_walk_limit = select_event.psn - 24'd1;
              case (select_event.flags)
                REQ_NAK: begin
                  updated.upsn   = select_event.psn;
                  updated.dln    = deadline_retry_q;
                  deadline_set   = 1'b1;
                  want_walk_mode = WALK_FREE_REPLAY;
                  retry_charge   = 1'b1;
                end
                REQ_RNR: begin
                  updated.upsn   = select_event.psn;
                  updated.dln    = deadline_rnr_q;
                  deadline_set   = 1'b1;
                  want_walk_mode = WALK_FREE_MARK;
                end
                default: begin
                  updated.upsn     = select_event.psn + 24'd1;
                  updated.rtry     = '0;
                  updated.dln      = deadline_retry_q;
                  deadline_set     = 1'b1;
                  want_walk_mode   = WALK_FREE;
                  want_walk_limit  = select_event.psn;
                  want_notice      = 1'b1;
                  want_notice_kind = NOTICE_ACKED;
                end
              endcase
            end
          end
        end

        // Packet handed by the emulator: a request joins its QP's chain
        EV_APPEND: begin
          want_append_result = 1'b1;
          if (!qp_live) begin
            want_notice      = 1'b1;
            want_notice_kind = NOTICE_REFUSED;
          end else if (select_event.flags[0]) begin
            append_keep = 1'b1;
          end else begin
            loop_write         = 1'b1;
            append_keep        = 1'b1;
            lead_allocate      = select_event.flags[1];
            append_ack_request = !behind_upsn && upsn_distance >= 24'd4;
            updated.tail       = select_event.page;
            updated.chn        = 1'b1;
            if (select_record.chn) begin
              append_link = 1'b1;
            end else begin
              updated.head = select_event.page;
              updated.dln  = deadline_retry_q;
              deadline_set = 1'b1;
            end
          end
        end

        EV_WALK_DONE: begin
          loop_write      = 1'b1;
          clear_walk_busy = 1'b1;
          updated.head    = select_event.page;
          updated.chn     = !select_event.flags[0];
        end

        // Deadline found passed by the sweep. While the oldest packet of the
        // chain has not left since it was queued, no deadline runs; it is
        // set when that packet leaves. A head marked by an RNR NAK is sent
        // again without a charge.
        EV_TIMER: begin
          if (qp_live && select_record.chn && deadline_passed && head_waiting) begin
            loop_write   = 1'b1;
            updated.dln  = deadline_retry_q;
            deadline_set = 1'b1;
          end else if (qp_live && select_record.chn && deadline_passed) begin
            loop_write     = 1'b1;
            want_walk      = 1'b1;
            want_walk_mode = WALK_REPLAY_ALL;
            updated.dln    = deadline_retry_q;
            deadline_set   = 1'b1;
            retry_charge   = !head_marked;
            count_retry    = head_marked;
          end
        end

        // Last beat of a request taken by the MAC. Requests still queued
        // after an RNR NAK leave the RNR deadline as it is.
        EV_SENT: begin
          if (qp_live && select_record.chn && !head_marked) begin
            loop_write   = 1'b1;
            updated.dln  = deadline_retry_q;
            deadline_set = 1'b1;
          end
        end

        // Last response of a READ handed to the transmit scheduler
        EV_READ_DONE: begin
          if (select_record.read != 3'd0) begin
            loop_write   = 1'b1;
            updated.read = select_record.read - 3'd1;
            want_release = select_record.read == 3'd1;
          end
        end

        default: begin
        end
      endcase

      // RTRY would reach 7: the chain is freed. An ACKED notice of the same
      // event is sent first and the ERROR notice follows it.
      if (retry_charge && select_record.rtry == 3'd6) begin
        updated.state     = QP_ERROR;
        updated.rtry      = '0;
        want_walk_mode    = WALK_FREE_ALL;
        want_error_follow = want_notice;
        want_notice       = 1'b1;
        if (!want_error_follow)
          want_notice_kind = NOTICE_ERROR;
        want_discard      = select_record.read != 3'd0;
        count_failure     = 1'b1;
        lead_clear        = 1'b1;
      end else if (retry_charge) begin
        updated.rtry = select_record.rtry + 3'd1;
        count_retry  = 1'b1;
      end
    end
  end

  // Deadline ages
  always_ff @(posedge clk) begin
    age_clear_qpn_q <= loop_event.qpn;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      age_boundary_q <= 1'b0;
      age_clear_q    <= 1'b0;
      for (int q = 0; q < QP_COUNT; q++)
        age_q[q] <= '0;
    end else begin
      age_boundary_q <= age_boundary;
      age_clear_q    <= loop_write && deadline_set;
      for (int q = 0; q < QP_COUNT; q++) begin
        if (age_clear_q && age_clear_qpn_q == 8'(q))
          age_q[q] <= {1'b0, age_boundary_q || age_boundary};
        else if (age_boundary && age_q[q] != 2'd3)
          age_q[q] <= age_q[q] + 2'd1;
      end
    end
  end

  // ============================================================
  // Loop outputs, registered
  // ============================================================

  logic                cnp_pending_q;
  resp_request_t       cnp_request_q;
  resp_request_t       response_next;

  assign resp_claim = cnp_pending_q;

  always_comb begin
    response_next            = '0;
    response_next.kind       = response_kind;
    response_next.tag        = vp;
    response_next.qpn        = loop_event.qpn;
    response_next.remote_qpn = current.rqpn;
    response_next.psn        = response_psn;
    response_next.msn        = response_msn;
    response_next.syndrome   = response_syndrome;
    response_next.hold       = current.read != 3'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resp_valid    <= 1'b0;
      resp_request  <= '0;
      cnp_pending_q <= 1'b0;
      cnp_request_q <= '0;
    end else begin
      resp_valid <= 1'b0;
      if (want_response) begin
        resp_valid   <= 1'b1;
        resp_request <= response_next;
      end else if (cnp_pending_q && resp_cnp_room) begin
        resp_valid   <= 1'b1;
        resp_request <= cnp_request_q;
      end
      if (want_cnp) begin
        cnp_pending_q            <= 1'b1;
        cnp_request_q            <= response_next;
        cnp_request_q.kind       <= RESP_CNP;
        cnp_request_q.psn        <= '0;
        cnp_request_q.msn        <= '0;
        cnp_request_q.syndrome   <= '0;
        cnp_request_q.hold       <= 1'b0;
      end else if (!want_response) begin
        cnp_pending_q <= 1'b0;
      end
    end
  end

  // An ERROR notice that follows an ACKED one waits for a cycle with room
  // and without a verdict. Chain events are held until it has gone, so a
  // verdict is the only other event that can want a notice meanwhile.
  logic [7:0]          error_follow_qpn_q;
  logic                notice_follow;

  assign notice_follow = error_follow_q && notice_room && !take_verdict;

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid             <= 1'b0;
      read_entry_valid          <= 1'b0;
      read_cancel               <= 1'b0;
      notice_valid              <= 1'b0;
      error_follow_q            <= 1'b0;
      walk_valid                <= 1'b0;
      append_result_valid       <= 1'b0;
      resp_release_valid        <= 1'b0;
      qp_read_valid             <= 1'b0;
      events                    <= '0;
      walk_busy_q               <= 1'b0;
    end else begin
      verdict_valid       <= take_verdict;
      read_entry_valid    <= want_read_entry;
      // Received READs of the QP are cancelled where its lead entries are cleared
      read_cancel         <= lead_clear;
      notice_valid        <= want_notice || notice_follow;
      error_follow_q      <= want_error_follow || (error_follow_q && !notice_follow);
      walk_valid          <= want_walk;
      append_result_valid <= want_append_result;
      resp_release_valid  <= want_release || want_discard;
      qp_read_valid       <= want_read_record;

      events                       <= '0;
      events[COUNT_RX_DROPPED]     <= count_dropped;
      events[COUNT_CNPS_RECEIVED]  <= count_cnp_received;
      events[COUNT_RETRIES]        <= count_retry;
      events[COUNT_RETRY_FAILURES] <= count_failure;

      if (want_walk)
        walk_busy_q <= 1'b1;
      else if (clear_walk_busy)
        walk_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    verdict_tag               <= vp;
    verdict_deliver           <= deliver;
    verdict_qpn               <= front_qpn_q;
    verdict_psn               <= front_psn_q;
    verdict_opcode            <= front_opcode_q;
    verdict_length            <= front_length_q;
    verdict_duplicate         <= deliver_duplicate;
    read_entry_qpn            <= loop_event.qpn;
    read_entry_psn            <= loop_event.psn;
    read_entry_count          <= loop_event.arg_b;
    read_entry_duplicate      <= deliver_duplicate;
    notice_kind               <= notice_follow ? NOTICE_ERROR : want_notice_kind;
    notice_qpn                <= notice_follow ? error_follow_qpn_q : loop_event.qpn;
    notice_psn                <= want_notice_psn;
    if (want_error_follow)
      error_follow_qpn_q <= loop_event.qpn;
    walk_qpn                  <= loop_event.qpn;
    walk_head                 <= loop_valid ? current.head : '0;
    walk_limit                <= want_walk_limit;
    walk_mode                 <= want_walk_mode;
    append_result_page        <= loop_event.page;
    append_result_keep        <= append_keep;
    append_result_link        <= append_link;
    append_result_tail        <= loop_valid ? current.tail : '0;
    append_result_ack_request <= append_ack_request;
    resp_release_qpn          <= loop_event.qpn;
    resp_discard              <= want_discard;
    if (want_read_record)
      qp_read_record <= current;
  end

  // ============================================================
  // READ table updates
  // ============================================================

  logic [LEADS-1:0]    lead_allocated;
  logic [LEADS-1:0]    lead_valid_next;
  logic [LEADS-1:0]    lead_older_next [LEADS];
  logic [LEADS-1:0]    verdict_lead_same;
  logic [LEADS-1:0]    select_lead_same;
  logic [LEADS-1:0]    verdict_lead_match_next;
  logic [LEADS-1:0]    select_lead_match_next;
  logic [LEADS-1:0]    verdict_lead_pick_next;
  logic [LEADS-1:0]    select_lead_pick_next;

  assign lead_allocated = lead_allocate ? lead_free : '0;

  always_comb begin
    for (int i = 0; i < LEADS; i++) begin
      lead_valid_next[i] = lead_valid_q[i];
      lead_older_next[i] = lead_older_q[i];
      if (lead_allocated[i]) begin
        lead_valid_next[i] = 1'b1;
        lead_older_next[i] = lead_valid_q;
      end else begin
        if ((lead_retire && lead_pick[i]) || (lead_clear && lead_match[i]))
          lead_valid_next[i] = 1'b0;
        if (lead_allocate)
          lead_older_next[i] = lead_older_q[i] & ~lead_free;
      end
    end
    if (reset)
      lead_valid_next = '0;
  end

  always_ff @(posedge clk) begin
    lead_valid_q <= lead_valid_next;
    for (int i = 0; i < LEADS; i++) begin
      lead_older_q[i] <= lead_older_next[i];
      if (lead_allocated[i]) begin
        lead_qpn_q[i]     <= select_event.qpn;
        lead_psn_q[i]     <= select_event.psn;
        lead_started_q[i] <= 1'b0;
      end else if (lead_start && lead_pick[i]) begin
        lead_started_q[i] <= 1'b1;
      end
    end
  end

  // Matches for next cycle's verdict and selected event. Only an APPEND
  // allocates, so a new entry takes the selected event's QPN.
  always_comb begin
    for (int i = 0; i < LEADS; i++) begin
      verdict_lead_same[i] = lead_allocated[i] ? select_event.qpn == front_qpn_next :
                                                 lead_qpn_q[i] == front_qpn_next;
      select_lead_same[i]  = lead_allocated[i] ? select_event.qpn == pick_event.qpn :
                                                 lead_qpn_q[i] == pick_event.qpn;
    end
    verdict_lead_match_next = lead_valid_next & verdict_lead_same;
    select_lead_match_next  = lead_valid_next & select_lead_same;
    for (int i = 0; i < LEADS; i++) begin
      verdict_lead_pick_next[i] = verdict_lead_match_next[i] &&
                                  !(|(verdict_lead_match_next & lead_older_next[i]));
      select_lead_pick_next[i]  = select_lead_match_next[i] &&
                                  !(|(select_lead_match_next & lead_older_next[i]));
    end
  end

  always_ff @(posedge clk) begin
    verdict_lead_match_q <= verdict_lead_match_next;
    verdict_lead_pick_q  <= verdict_lead_pick_next;
    select_lead_match_q  <= select_lead_match_next;
    select_lead_pick_q   <= select_lead_pick_next;
  end

  // ============================================================
  // Requester event queue
  // ============================================================

  logic [1:0]          request_tail;
  logic                request_pop;
  logic                request_match_found;
  logic [1:0]          request_match;

  assign request_pop  = source_taken[SRC_REQUEST];
  assign request_tail = request_head_q + request_count_q[1:0];
  assign request_full = request_count_q == 3'd4;

  // An ACK merges into the newest waiting event of its QP when that one is
  // an ACK too, so a queue blocked behind notices holds one entry a QP.
  // Only a verdict pushes, and the queue is never popped in a verdict's
  // cycle, so the head entry can always take the merge.
  always_comb begin
    request_match_found = 1'b0;
    request_match       = request_head_q;
    for (int k = 0; k < REQUEST_DEPTH; k++)
      if (3'(k) < request_count_q && request_qpn_q[request_head_q + 2'(k)] == front_qpn_q) begin
        request_match_found = 1'b1;
        request_match       = request_head_q + 2'(k);
      end
  end

  assign request_coalesce = op_acknowledge && syndrome_class == 3'b000 && request_match_found &&
                            request_kind_q[request_match] == REQ_ACK;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_head_q  <= '0;
      request_count_q <= '0;
    end else begin
      if (request_pop)
        request_head_q <= request_head_q + 2'd1;
      request_count_q <= request_count_q +
                         {2'd0, want_request_push && !request_coalesce} -
                         {2'd0, request_pop};
    end
  end

  // Entries have no reset, because the count qualifies them
  always_ff @(posedge clk) begin
    if (want_request_push && request_coalesce) begin
      if (!psn_behind(front_psn_q, request_psn_q[request_match]))
        request_psn_q[request_match] <= front_psn_q;
    end else if (want_request_push) begin
      request_qpn_q[request_tail]  <= front_qpn_q;
      request_kind_q[request_tail] <= request_push_kind;
      request_psn_q[request_tail]  <= request_push_psn;
    end
  end

  // ============================================================
  // Timer sweep
  // ============================================================

  logic [7:0]          sweep_pointer_q;
  logic [1:0]          sweep_credit_q;
  logic                sweep_half_q;
  logic                sweep_first_valid_q;
  logic [7:0]          sweep_first_qpn_q;
  logic                sweep_first_cached_q;
  logic [8:0]          sweep_first_fields_q;
  logic [1:0]          sweep_first_age_q;
  logic [5:0]          sweep_first_now_q;
  logic                sweep_second_valid_q;
  logic [7:0]          sweep_second_qpn_q;
  logic                sweep_second_cached_q;
  logic [8:0]          sweep_second_fields_q;
  logic [1:0]          sweep_second_age_q;
  logic [5:0]          sweep_second_now_q;
  logic [WAYS-1:0]     sweep_match;
  logic [8:0]          sweep_cached_fields;
  logic [8:0]          sweep_fields;
  logic                sweep_expired;
  logic                sweep_rewind;
  logic                sweep_issue;
  logic                sweep_read;

  assign sweep_match = compare_tags(tag_q, sweep_pointer_q) & valid_q;

  always_comb begin
    sweep_cached_fields = '0;
    for (int i = 0; i < WAYS; i++)
      if (sweep_match[i])
        sweep_cached_fields = sweep_cached_fields |
                              {entry_q[i].chn, entry_q[i].state, entry_q[i].dln};
  end

  assign sweep_fields   = sweep_second_cached_q ? sweep_second_fields_q : read_fields_q;
  assign sweep_expired  = sweep_second_valid_q && sweep_fields[8] &&
                          (sweep_fields[7:6] == QP_READY || sweep_fields[7:6] == QP_NAK_SENT) &&
                          tick_passed(sweep_second_now_q, sweep_fields[5:0], sweep_second_age_q);
  assign sweep_rewind   = sweep_expired && timer_valid_q;
  assign sweep_read     = sweep_issue && !(|sweep_match);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_pointer_q      <= '0;
      sweep_credit_q       <= '0;
      sweep_half_q         <= 1'b0;
      sweep_first_valid_q  <= 1'b0;
      sweep_second_valid_q <= 1'b0;
      timer_valid_q        <= 1'b0;
      timer_qpn_q          <= '0;
    end else begin
      sweep_half_q <= !sweep_half_q;
      if (sweep_issue)
        sweep_credit_q <= sweep_credit_q - {1'b0, !(sweep_half_q && sweep_credit_q != 2'd3)};
      else if (sweep_half_q && sweep_credit_q != 2'd3 && ready_q)
        sweep_credit_q <= sweep_credit_q + 2'd1;

      sweep_first_valid_q  <= sweep_issue;
      sweep_second_valid_q <= sweep_first_valid_q && !sweep_rewind;

      // A found deadline that cannot be queued is looked at again
      if (sweep_rewind)
        sweep_pointer_q <= sweep_second_qpn_q;
      else if (sweep_issue)
        sweep_pointer_q <= sweep_pointer_q + 8'd1;

      if (source_taken[SRC_TIMER])
        timer_valid_q <= 1'b0;
      else if (sweep_expired && !timer_valid_q) begin
        timer_valid_q <= 1'b1;
        timer_qpn_q   <= sweep_second_qpn_q;
      end
    end
  end

  // The stages' fields have no reset, because their valid bits qualify them.
  // Age and time are those of the cycle in which the record is read.
  always_ff @(posedge clk) begin
    sweep_first_qpn_q     <= sweep_pointer_q;
    sweep_first_cached_q  <= |sweep_match;
    sweep_first_fields_q  <= sweep_cached_fields;
    sweep_first_age_q     <= age_of(sweep_pointer_q);
    sweep_first_now_q     <= now_q;
    sweep_second_qpn_q    <= sweep_first_qpn_q;
    sweep_second_cached_q <= sweep_first_cached_q;
    sweep_second_fields_q <= sweep_first_fields_q;
    sweep_second_age_q    <= sweep_first_age_q;
    sweep_second_now_q    <= sweep_first_now_q;
  end

  // ============================================================
  // Fill engine and macro port
  // ============================================================

  logic [3:0]          need_fill_next;
  logic                candidate_valid_next;
  logic [1:0]          candidate_index_next;
  logic [7:0]          candidate_qpn_next;
  logic                candidate_valid_q;
  logic [1:0]          candidate_index_q;
  logic [7:0]          candidate_qpn_q;
  logic [1:0]          slot_fill_index;
  logic [7:0]          fill_candidate_qpn;
  logic                fill_candidate_valid;
  logic                fill_for_slot;
  logic [WAYS-1:0]     fill_candidate_match;
  logic [WAYS-1:0]     pinned_ways;
  logic [WAYS-1:0]     victim_allowed;
  logic [WAYS-1:0]     victim_empty;
  logic [WAYS-1:0]     victim_unused;
  logic [WAYS-1:0]     victim;
  logic                victim_found;
  logic                victim_dirty;
  logic                fill_start;
  logic                slot_assign;
  logic                macro_free;
  logic [7:0]          victim_tag;
  qp_record_t          writeback_record;

  // The oldest slot that will need a fill is chosen a cycle ahead, from the
  // slot state as it will be next cycle, so that the macro address comes
  // from flops and not from the verdict pointer.
  always_comb begin
    need_fill_next = slot_need_fill_q;
    if (header_valid && ready_q)
      need_fill_next[header.tag] = header_qpn_ok && !(|header_match);
    if (slot_assign || (fill_start && fill_for_slot))
      need_fill_next[slot_fill_index] = 1'b0;
    if (take_verdict)
      need_fill_next[vp] = 1'b0;

    candidate_valid_next = 1'b0;
    candidate_index_next = vp;
    for (int k = 3; k >= 0; k--)
      if (need_fill_next[vp + 2'(k)]) begin
        candidate_valid_next = 1'b1;
        candidate_index_next = vp + 2'(k);
      end
    candidate_qpn_next = (header_valid && header.tag == candidate_index_next) ?
                         header.qpn[7:0] : slot_qpn_q[candidate_index_next];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid_q <= 1'b0;
      candidate_index_q <= '0;
      candidate_qpn_q   <= '0;
    end else begin
      candidate_valid_q <= candidate_valid_next && ready_q;
      candidate_index_q <= candidate_index_next;
      candidate_qpn_q   <= candidate_qpn_next;
    end
  end

  assign slot_fill_index = candidate_index_q;

  always_comb begin
    pinned_ways = '0;
    for (int t = 0; t < 4; t++)
      if (slot_assigned_q[t])
        pinned_ways = pinned_ways | slot_way_q[t];
    if (timer_valid_q)
      pinned_ways = pinned_ways | (timer_match & valid_q);
  end

  assign macro_free           = !clearing_q && !writeback_q;
  assign fill_for_slot        = candidate_valid_q;
  assign fill_candidate_valid = candidate_valid_q || timer_fill ||
                                (select_valid_q && !select_hit_q && ready_q);
  assign fill_candidate_qpn   = candidate_valid_q ? candidate_qpn_q :
                                timer_fill        ? timer_qpn_q     : select_event.qpn;
  assign fill_candidate_match = compare_tags(tag_q, fill_candidate_qpn) & (valid_q | filling_q);

  // The way of the loop is pinned by its slot or held in the select stage,
  // so no victim depends on this cycle's choice; an event whose way is
  // evicted while it is picked is picked again (see take_select)
  assign victim_allowed = ~filling_q & ~pinned_ways & ~(select_valid_q ? select_way_q : '0) &
                          ~(header_valid ? header_match : '0);
  assign victim_empty   = victim_allowed & ~valid_q;
  assign victim_unused  = victim_allowed & ~used_q;
  assign victim         = (|victim_empty)  ? lowest_way(victim_empty) :
                          (|victim_unused) ? lowest_way(victim_unused) :
                                             lowest_way(victim_allowed);
  assign victim_found   = |victim_allowed;
  assign victim_dirty   = |(victim & valid_q);

  // Port order: write-back, slot fill, a sweep read that has waited two
  // cycles, other fills, the sweep. A cached QP's deadline is taken from its
  // entry without a port cycle. The fill of a timer or requester event goes
  // ahead of the sweep, since these events come at most at the fabric's
  // packet rate and an ACK that waits too long is lost.
  logic                sweep_ready;
  logic                sweep_cached;
  logic                fabric_fill;
  logic [1:0]          sweep_wait_q;

  assign sweep_ready  = sweep_credit_q != 2'd0 && !sweep_rewind && ready_q;
  assign sweep_cached = |sweep_match;
  assign fabric_fill  = timer_fill || (select_valid_q && !select_hit_q && select_source_q[SRC_REQUEST]);

  always_comb begin
    fill_start  = 1'b0;
    slot_assign = 1'b0;
    sweep_issue = sweep_ready && sweep_cached;
    if (macro_free && ready_q) begin
      if (fill_for_slot && |fill_candidate_match) begin
        slot_assign = 1'b1;
      end else if (fill_for_slot && victim_found) begin
        fill_start = 1'b1;
      end else if (sweep_ready && !sweep_cached && sweep_wait_q == 2'd2 && !fabric_fill) begin
        sweep_issue = 1'b1;
      end else if (fill_candidate_valid && !(|fill_candidate_match) && victim_found) begin
        fill_start = 1'b1;
      end else if (sweep_ready && !sweep_cached) begin
        sweep_issue = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      sweep_wait_q <= '0;
    else if (sweep_issue)
      sweep_wait_q <= '0;
    else if (sweep_ready && sweep_wait_q != 2'd2)
      sweep_wait_q <= sweep_wait_q + 2'd1;
  end

  always_comb begin
    victim_tag       = '0;
    writeback_record = '0;
    for (int i = 0; i < WAYS; i++) begin
      if (victim[i])
        victim_tag = victim_tag | tag_q[i*8 +: 8];
      if (writeback_way_q[i])
        writeback_record = writeback_record | entry_q[i];
    end
  end

  // Macro port
  logic                ram_enable_low;
  logic                ram_enable_high;
  logic                ram_write;
  logic [7:0]          ram_address;
  logic [127:0]        ram_write_data;
  logic [127:0]        ram_read_data;
  logic                ram_read_fill;

  always_comb begin
    ram_enable_low  = 1'b0;
    ram_enable_high = 1'b0;
    ram_write       = 1'b0;
    ram_address     = fill_candidate_qpn;
    ram_write_data  = writeback_record;
    ram_read_fill   = 1'b0;
    if (clearing_q) begin
      ram_enable_low  = 1'b1;
      ram_enable_high = 1'b1;
      ram_write       = 1'b1;
      ram_address     = clear_address_q;
      ram_write_data  = '0;
    end else if (writeback_q) begin
      ram_enable_low  = 1'b1;
      ram_enable_high = 1'b1;
      ram_write       = 1'b1;
      ram_address     = writeback_tag_q;
    end else if (fill_start) begin
      ram_enable_low  = 1'b1;
      ram_enable_high = 1'b1;
      ram_read_fill   = 1'b1;
    end else if (sweep_read) begin
      ram_enable_high = 1'b1;
      ram_address     = sweep_pointer_q;
    end
  end

  tsa_ram_256x64 u_record_low (
    .clk        (clk),
    .enable     (ram_enable_low),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[63:0]),
    .read_data  (ram_read_data[63:0])
  );

  tsa_ram_256x64 u_record_high (
    .clk        (clk),
    .enable     (ram_enable_high),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[127:64]),
    .read_data  (ram_read_data[127:64])
  );

  // A fill reads its QP in its first cycle and writes the evicted record
  // back in the next, from a registered way and tag. The way keeps the old
  // record through that cycle, because the read data replace it only at
  // its end, and no event can pick a way that is not valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_q     <= 1'b0;
      read_pending_q  <= 1'b0;
      read_for_fill_q <= 1'b0;
    end else begin
      writeback_q     <= fill_start && victim_dirty;
      read_pending_q  <= (ram_enable_low || ram_enable_high) && !ram_write;
      read_for_fill_q <= ram_read_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      writeback_tag_q <= victim_tag;
      writeback_way_q <= victim;
    end
    if (ram_read_fill)
      read_way_q <= victim;
    // chn 127, state 84:83, dln 90:85 for the sweep
    if (read_pending_q)
      read_fields_q <= {ram_read_data[127], ram_read_data[84:83], ram_read_data[90:85]};
  end

  // ============================================================
  // Entry state
  // ============================================================

  // Use marks are worked out both with and without the loop's write, and
  // the write picks one at the end, to keep the all-used test off the loop.
  logic [WAYS-1:0]     install_mark;
  logic [WAYS-1:0]     write_mark;
  logic [WAYS-1:0]     used_idle;
  logic [WAYS-1:0]     used_written;
  logic [WAYS-1:0]     used_if_idle;
  logic [WAYS-1:0]     used_if_written;

  assign install_mark    = install ? read_way_q : '0;
  assign write_mark      = loop_way | install_mark;
  assign used_idle       = used_q | install_mark;
  assign used_written    = used_q | write_mark;
  assign used_if_idle    = (&(used_idle | ~valid_q)) ? install_mark : used_idle;
  assign used_if_written = (&(used_written | ~valid_q)) ? write_mark : used_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q   <= '0;
      filling_q <= '0;
      used_q    <= '0;
    end else begin
      for (int i = 0; i < WAYS; i++) begin
        if (fill_start && victim[i]) begin
          valid_q[i]   <= 1'b0;
          filling_q[i] <= 1'b1;
        end else if (install && read_way_q[i]) begin
          valid_q[i]   <= 1'b1;
          filling_q[i] <= 1'b0;
        end
      end
      used_q <= loop_write ? used_if_written : used_if_idle;
    end
  end

  // A fill installs the macro's output without a register stage, so that a
  // verdict waiting on it is taken in the next cycle. The path is one mux
  // from the macro pins and stays off the update loop.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WAYS; i++) begin
      if (fill_start && victim[i])
        tag_q[i*8 +: 8] <= fill_candidate_qpn;
      if (install && read_way_q[i])
        entry_q[i] <= ram_read_data;
      else if (loop_write && loop_way[i])
        entry_q[i] <= updated;
    end
  end

  // ============================================================
  // Frame slot state
  // ============================================================

  logic [3:0]          slot_header_next;
  logic [3:0]          slot_qpn_ok_next;
  logic [3:0]          slot_ended_next;
  logic [3:0]          slot_end_ok_next;
  logic [3:0]          slot_room_next;
  logic [3:0]          slot_need_fill_next;
  logic [3:0]          slot_assigned_next;
  logic [WAYS-1:0]     slot_way_next [4];
  logic [7:0]          slot_qpn_next [4];
  logic [7:0]          slot_opcode_next [4];
  logic [23:0]         slot_psn_next [4];
  logic [23:0]         slot_next_epsn_next [4];
  logic [23:0]         slot_advance_next [4];
  logic [7:0]          slot_syndrome_next [4];
  logic [10:0]         slot_length_next [4];
  logic [3:0]          slot_ack_request_next;
  logic [3:0]          slot_ecn_next;
  logic [1:0]          verdict_pointer_next;

  always_comb begin
    slot_header_next      = slot_header_q;
    slot_qpn_ok_next      = slot_qpn_ok_q;
    slot_ended_next       = slot_ended_q;
    slot_end_ok_next      = slot_end_ok_q;
    slot_room_next        = slot_room_q;
    slot_need_fill_next   = need_fill_next;
    slot_assigned_next    = slot_assigned_q;
    slot_way_next         = slot_way_q;
    slot_qpn_next         = slot_qpn_q;
    slot_opcode_next      = slot_opcode_q;
    slot_psn_next         = slot_psn_q;
    slot_next_epsn_next   = slot_next_epsn_q;
    slot_advance_next     = slot_advance_q;
    slot_syndrome_next    = slot_syndrome_q;
    slot_length_next      = slot_length_q;
    slot_ack_request_next = slot_ack_request_q;
    slot_ecn_next         = slot_ecn_q;
    verdict_pointer_next  = verdict_pointer_q;

    if (frame_room_valid)
      slot_room_next[frame_room_tag] = frame_room;

    if (header_valid && ready_q) begin
      slot_header_next[header.tag]   = 1'b1;
      slot_assigned_next[header.tag] = header_qpn_ok && |header_match;
    end

    if (header_valid) begin
      slot_qpn_ok_next[header.tag]      = header_qpn_ok;
      slot_qpn_next[header.tag]         = header.qpn[7:0];
      slot_opcode_next[header.tag]      = header.opcode;
      slot_psn_next[header.tag]         = header.psn;
      slot_next_epsn_next[header.tag]   = header_next_epsn;
      slot_advance_next[header.tag]     = header_advance;
      slot_syndrome_next[header.tag]    = header.syndrome;
      slot_length_next[header.tag]      = header.length;
      slot_ack_request_next[header.tag] = header.ack_request;
      slot_ecn_next[header.tag]         = header.ecn_ce;
      slot_way_next[header.tag]         = header_match;
    end

    if (end_valid && ready_q)
      slot_ended_next[end_status.tag] = 1'b1;
    if (end_valid)
      slot_end_ok_next[end_status.tag] = end_status.frame_ok && end_status.roce_ok &&
                                         end_status.icrc_ok;

    if (slot_assign) begin
      slot_assigned_next[slot_fill_index] = 1'b1;
      slot_way_next[slot_fill_index]      = fill_candidate_match;
    end else if (fill_start && fill_for_slot) begin
      slot_assigned_next[slot_fill_index] = 1'b1;
      slot_way_next[slot_fill_index]      = victim;
    end

    if (take_verdict) begin
      slot_header_next[vp]   = 1'b0;
      slot_ended_next[vp]    = 1'b0;
      slot_assigned_next[vp] = 1'b0;
      verdict_pointer_next   = vp + 2'd1;
    end

    if (reset) begin
      slot_header_next     = '0;
      slot_ended_next      = '0;
      slot_need_fill_next  = '0;
      slot_assigned_next   = '0;
      slot_room_next       = '0;
      verdict_pointer_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    slot_header_q      <= slot_header_next;
    slot_qpn_ok_q      <= slot_qpn_ok_next;
    slot_ended_q       <= slot_ended_next;
    slot_end_ok_q      <= slot_end_ok_next;
    slot_room_q        <= slot_room_next;
    slot_need_fill_q   <= slot_need_fill_next;
    slot_assigned_q    <= slot_assigned_next;
    slot_way_q         <= slot_way_next;
    slot_qpn_q         <= slot_qpn_next;
    slot_opcode_q      <= slot_opcode_next;
    slot_psn_q         <= slot_psn_next;
    slot_next_epsn_q   <= slot_next_epsn_next;
    slot_advance_q     <= slot_advance_next;
    slot_syndrome_q    <= slot_syndrome_next;
    slot_length_q      <= slot_length_next;
    slot_ack_request_q <= slot_ack_request_next;
    slot_ecn_q         <= slot_ecn_next;
    verdict_pointer_q  <= verdict_pointer_next;
  end

  // Front slot, with its opcode decoded
  logic [1:0]          front_index;
  logic [7:0]          front_qpn_next;
  logic [7:0]          front_opcode_next;

  assign front_index        = verdict_pointer_next;
  assign front_qpn_next    = slot_qpn_next[front_index];
  assign front_opcode_next = slot_opcode_next[front_index];

  always_ff @(posedge clk) begin
    front_header_q        <= slot_header_next[front_index];
    front_qpn_ok_q        <= slot_qpn_ok_next[front_index];
    front_ended_q         <= slot_ended_next[front_index];
    front_end_ok_q        <= slot_end_ok_next[front_index];
    front_room_q          <= slot_room_next[front_index];
    front_assigned_q      <= slot_assigned_next[front_index];
    front_way_q           <= slot_way_next[front_index];
    front_qpn_q           <= front_qpn_next;
    front_opcode_q        <= front_opcode_next;
    front_psn_q           <= slot_psn_next[front_index];
    front_next_epsn_q     <= slot_next_epsn_next[front_index];
    front_advance_q       <= slot_advance_next[front_index];
    front_syndrome_q      <= slot_syndrome_next[front_index];
    front_length_q        <= slot_length_next[front_index];
    front_ack_request_q   <= slot_ack_request_next[front_index];
    front_ecn_q           <= slot_ecn_next[front_index];
    front_request_q       <= front_opcode_next <= OP_READ_REQUEST;
    front_read_q          <= front_opcode_next == OP_READ_REQUEST;
    front_read_response_q <= front_opcode_next >= OP_READ_RESP_FIRST &&
                            front_opcode_next <= OP_READ_RESP_ONLY;
    front_read_last_q     <= front_opcode_next == OP_READ_RESP_LAST ||
                            front_opcode_next == OP_READ_RESP_ONLY;
    front_acknowledge_q   <= front_opcode_next == OP_ACKNOWLEDGE;
    front_cnp_q           <= front_opcode_next == OP_CNP;
    front_last_or_only_q  <= is_last_or_only(front_opcode_next);
  end

  // ============================================================
  // Checks
  // ============================================================

  logic [LEADS-1:0]    verdict_lead_direct;
  logic [LEADS-1:0]    select_lead_direct;

  always_comb begin
    for (int i = 0; i < LEADS; i++) begin
      verdict_lead_direct[i] = lead_valid_q[i] && lead_qpn_q[i] == front_qpn_q;
      select_lead_direct[i]  = lead_valid_q[i] && lead_qpn_q[i] == select_event.qpn;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (front_header_q == slot_header_q[vp] && front_ended_q == slot_ended_q[vp] &&
              front_assigned_q == slot_assigned_q[vp] && front_room_q == slot_room_q[vp])
        else $error("front slot flags differ from the slot at the verdict pointer");
      assert (!front_header_q ||
              (front_way_q == slot_way_q[vp] && front_qpn_q == slot_qpn_q[vp] &&
               front_psn_q == slot_psn_q[vp] && front_opcode_q == slot_opcode_q[vp] &&
               front_next_epsn_q == slot_next_epsn_q[vp]))
        else $error("front slot fields differ from the slot at the verdict pointer");
      assert (!(take_verdict && frame_checked) || verdict_lead_match_q == verdict_lead_direct)
        else $error("prepared READ match of the verdict is stale");
      assert (!take_select || select_lead_match_q == select_lead_direct)
        else $error("prepared READ match of the selected event is stale");
      assert (!(notice_follow && want_notice))
        else $error("a following ERROR notice met another notice");
    end
  end

  logic unused_loop_fields;
  assign unused_loop_fields = ^{loop_event.arg_a, loop_event.arg_c, loop_event.flags};

  logic unused_inputs;
  assign unused_inputs = ^{header.msn, link_event_flit[123:97], link_event_flit[23:8],
                           qp_command_record[127], qp_command_record[102:48],
                           header_blocks[31:24]};

endmodule

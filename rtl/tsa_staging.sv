// ==============================================================
// tsa_staging.sv   receive ring and transmit pages
// ==============================================================

module tsa_staging
  import tsa_pkg::*;
#(
  parameter int RECORD_DEPTH = 4,
  parameter int DONE_DEPTH   = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    link_reset,
  input  logic                    enable,

  // Receive beats
  input  logic                    beat_valid,
  input  logic [255:0]            beat_data,
  input  logic                    beat_first,
  input  logic                    beat_last,
  input  logic [1:0]              beat_tag,
  output logic                    frame_room_valid,
  output logic [1:0]              frame_room_tag,
  output logic                    frame_room,

  // Verdicts from the QP unit
  input  logic                    verdict_valid,
  input  logic [1:0]              verdict_tag,
  input  logic                    verdict_deliver,
  input  logic [7:0]              verdict_qpn,
  input  logic [23:0]             verdict_psn,
  input  logic [7:0]              verdict_opcode,
  input  logic [10:0]             verdict_length,
  input  logic                    verdict_duplicate,

  // Receive half towards the reissue engine
  output logic                    rx_record_valid,
  output logic [8:0]              rx_head_line,
  input  logic                    rx_head_pop,
  input  logic [5:0]              rx_head_lines,
  input  logic                    rx_free_pop,
  input  logic [5:0]              rx_free_lines,
  input  logic                    rx_rewind,
  input  logic                    rx_read_valid,
  input  logic [8:0]              rx_read_line,
  output logic                    rx_read_accept,
  output logic                    rx_read_data_valid,
  output logic [255:0]            rx_read_data,

  // Words from the link
  input  logic                    from_link_valid,
  output logic                    from_link_ready,
  input  logic [255:0]            from_link_data,
  input  logic                    from_link_two,
  input  logic [1:0]              from_link_kind,
  input  logic [2:0]              from_link_pages,
  input  logic                    link_resume,
  input  logic [7:0]              link_resume_epoch,
  output logic                    link_event_valid,
  output logic [127:0]            link_event_flit,
  input  logic                    link_event_taken,

  // Chains, with the QP unit
  output logic                    append_valid,
  output logic [7:0]              append_qpn,
  output logic [5:0]              append_page,
  output logic [23:0]             append_psn,
  output logic                    append_response,
  output logic                    append_read,
  input  logic                    append_taken,
  input  logic                    append_result_valid,
  input  logic [5:0]              append_result_page,
  input  logic                    append_result_keep,
  input  logic                    append_result_link,
  input  logic [5:0]              append_result_tail,
  input  logic                    append_result_ack_request,
  input  logic                    walk_valid,
  input  logic [7:0]              walk_qpn,
  input  logic [5:0]              walk_head,
  input  logic [23:0]             walk_limit,
  input  logic [2:0]              walk_mode,
  output logic                    walk_done_valid,
  output logic [7:0]              walk_done_qpn,
  output logic [5:0]              walk_done_head,
  output logic                    walk_done_empty,
  input  logic                    walk_done_taken,
  output logic [63:0]             packet_waiting,
  output logic [63:0]             packet_rnr,

  // Packets that left on txq
  output logic                    done_valid,
  output logic [7:0]              done_qpn,
  output logic                    done_read,
  input  logic                    done_taken,

  // Read responses, matched against outstanding READs
  output logic                    match_valid,
  output logic [7:0]              match_qpn,
  output logic [23:0]             match_psn,
  input  logic                    match_ready,
  input  logic                    match_hit,
  input  logic                    match_last,

  // Transmit queue
  output logic                    txq_valid,
  input  logic                    txq_ready,
  output logic [255:0]            txq_data,
  output logic                    txq_first,
  output logic                    txq_last,
  output logic [10:0]             txq_length,
  output logic                    txq_ack_request,
  output logic [7:0]              txq_qpn,
  output logic                    txq_request,
  output logic                    cancel_valid,
  output logic [7:0]              cancel_qpn,
  input  logic                    txq_started,
  input  logic                    txq_dropped,
  input  logic                    txq_sent,

  // Page grants to the emulator
  output logic                    grant_valid,
  output logic [6:0]              grant_request,
  output logic [6:0]              grant_response,
  output logic [7:0]              grant_epoch,
  input  logic                    grant_taken,

  output logic [COUNT_EVENTS-1:0] events
);

  localparam int RQ_BITS   = $clog2(RECORD_DEPTH);
  localparam int DONE_BITS = $clog2(DONE_DEPTH);

  localparam logic [2:0] WALK_FREE_REPLAY = 3'd1;
  localparam logic [2:0] WALK_FREE_ALL    = 3'd2;
  localparam logic [2:0] WALK_REPLAY_ALL  = 3'd3;
  localparam logic [2:0] WALK_FREE_MARK   = 3'd4;

  // Record line of a received packet: bits 58:0 of its first line
  localparam int RECORD_BITS = 59;

  function automatic logic [63:0] lowest_bit(input logic [63:0] bits);
    lowest_bit = bits & (~bits + 64'd1);
  endfunction

  function automatic logic psn_behind(input logic [23:0] psn, input logic [23:0] reference);
    psn_behind = psn - reference >= 24'h800000;
  endfunction

  function automatic logic [5:0] bit_index(input logic [63:0] onehot);
    bit_index = '0;
    for (int i = 0; i < 64; i++)
      if (onehot[i])
        bit_index = bit_index | 6'(i);
  endfunction

  // Pages of a packet, at least the one taken at its PACKET flit
  function automatic logic [2:0] pages_of(input logic [10:0] length);
    logic [2:0] last_page;
    last_page = 3'((length - 11'd1) >> 8);
    pages_of  = (length == 11'd0) ? 3'd1 : last_page + 3'd1;
  endfunction

  // ============================================================
  // Receive ring: record line, then one line a beat
  // ============================================================

  logic [9:0]              write_line_q;
  logic [9:0]              free_line_q;
  logic [9:0]              head_line_q;
  logic [9:0]              lines_used;
  logic                    frame_writing_q;
  logic [5:0]              frame_beats_q;
  logic [1:0]              frame_tag_q;
  logic                    frame_start;
  logic                    frame_has_room;
  logic                    frame_write;
  logic [8:0]              beat_line;

  // Frames between first beat and verdict, one a tag
  logic [8:0]              frame_start_q [4];
  logic [5:0]              frame_lines_q [4];
  logic [3:0]              frame_written_q;
  logic                    verdict_record;

  assign lines_used     = write_line_q - free_line_q;
  assign frame_start    = beat_valid && beat_first && enable;
  assign frame_has_room = lines_used <= 10'(RX_LINES - MAX_BEATS - 1);
  assign frame_write    = beat_valid && enable &&
                          ((beat_first && frame_has_room) ||
                           (!beat_first && frame_writing_q && frame_beats_q != 6'(MAX_BEATS)));
  assign beat_line      = beat_first ? write_line_q[8:0] + 9'd1 : write_line_q[8:0];
  assign verdict_record = verdict_valid && frame_written_q[verdict_tag];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_line_q     <= '0;
      frame_writing_q  <= 1'b0;
      frame_beats_q    <= '0;
      frame_written_q  <= '0;
      frame_room_valid <= 1'b0;
    end else begin
      frame_room_valid <= frame_start;

      if (frame_start) begin
        frame_writing_q <= frame_has_room && !beat_last;
        frame_beats_q   <= 6'd1;
      end else if (beat_valid && enable) begin
        if (frame_write)
          frame_beats_q <= frame_beats_q + 6'd1;
        if (beat_last)
          frame_writing_q <= 1'b0;
      end

      if (frame_write)
        write_line_q <= write_line_q + (beat_first ? 10'd2 : 10'd1);

      if (verdict_record)
        frame_written_q[verdict_tag] <= 1'b0;
      if (frame_start && frame_has_room)
        frame_written_q[beat_tag] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    frame_room_tag <= beat_tag;
    frame_room     <= frame_has_room;
    if (frame_start)
      frame_tag_q <= beat_tag;
    if (frame_start && frame_has_room) begin
      frame_start_q[beat_tag] <= write_line_q[8:0];
      frame_lines_q[beat_tag] <= 6'd1;
    end else if (frame_write) begin
      frame_lines_q[frame_tag_q] <= frame_beats_q + 6'd1;
    end
  end

  // Record queue: verdicts wait here for a free cycle of their bank
  logic [8:0]              record_start_q [RECORD_DEPTH];
  logic [RECORD_BITS-1:0]  record_line_q [RECORD_DEPTH];
  logic [RQ_BITS-1:0]      record_head_q;
  logic [RQ_BITS-1:0]      record_tail_q;
  logic [RQ_BITS:0]        record_count_q;
  logic [8:0]              record_ready_q;
  logic [8:0]              record_held_q;
  logic [8:0]              record_start;
  logic                    record_write;
  logic [RECORD_BITS-1:0]  verdict_line;

  assign verdict_line = {frame_lines_q[verdict_tag], verdict_duplicate, verdict_deliver,
                         verdict_opcode, verdict_psn, verdict_qpn, verdict_length};
  assign record_start = record_start_q[record_head_q];
  assign record_write = record_count_q != '0 &&
                        !(frame_write && beat_line[0] == record_start[0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      record_head_q  <= '0;
      record_tail_q  <= '0;
      record_count_q <= '0;
      record_ready_q <= '0;
      record_held_q  <= '0;
      free_line_q    <= '0;
      head_line_q    <= '0;
    end else begin
      if (verdict_record)
        record_tail_q <= record_tail_q + 1'b1;
      if (record_write)
        record_head_q <= record_head_q + 1'b1;
      record_count_q <= record_count_q + (RQ_BITS+1)'(verdict_record) -
                        (RQ_BITS+1)'(record_write);

      // Records move from ready to held at the delivery head, and from held
      // to free once sent. A rewind makes every held record ready again.
      if (rx_rewind) begin
        record_ready_q <= record_ready_q + record_held_q + 9'(record_write);
        record_held_q  <= '0;
        head_line_q    <= free_line_q;
      end else begin
        record_ready_q <= record_ready_q + 9'(record_write) - 9'(rx_head_pop);
        record_held_q  <= record_held_q + 9'(rx_head_pop) - 9'(rx_free_pop);
        if (rx_head_pop)
          head_line_q <= head_line_q + {4'd0, rx_head_lines};
      end
      if (rx_free_pop)
        free_line_q <= free_line_q + {4'd0, rx_free_lines};
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_record) begin
      record_start_q[record_tail_q] <= frame_start_q[verdict_tag];
      record_line_q[record_tail_q]  <= verdict_line;
    end
  end

  assign rx_record_valid = record_ready_q != 9'd0;
  assign rx_head_line    = head_line_q[8:0];

  // Banks 0 and 1, line n in bank n % 2. The stream writer has the bank
  // first, a record write next, the reader last.
  logic [1:0]              rx_enable;
  logic [1:0]              rx_write;
  logic [1:0]              rx_record;
  logic [7:0]              rx_address [2];
  logic [255:0]            rx_write_data [2];
  logic [255:0]            rx_bank_data [2];
  logic                    rx_pending_q;
  logic                    rx_pending_bank_q;
  logic [255:0]            rx_read_q;

  assign rx_read_accept = rx_read_valid &&
                          !(frame_write && beat_line[0] == rx_read_line[0]) &&
                          !(record_write && record_start[0] == rx_read_line[0]);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rx_enable[b]     = 1'b0;
      rx_write[b]      = 1'b0;
      rx_record[b]     = 1'b0;
      rx_address[b]    = rx_read_line[8:1];
      if (frame_write && beat_line[0] == b[0]) begin
        rx_enable[b]  = 1'b1;
        rx_write[b]   = 1'b1;
        rx_address[b] = beat_line[8:1];
      end else if (record_write && record_start[0] == b[0]) begin
        rx_enable[b]  = 1'b1;
        rx_write[b]   = 1'b1;
        rx_record[b]  = 1'b1;
        rx_address[b] = record_start[8:1];
      end else if (rx_read_accept && rx_read_line[0] == b[0]) begin
        rx_enable[b] = 1'b1;
      end
      rx_write_data[b] = rx_record[b] ?
                         {{(256-RECORD_BITS){1'b0}}, record_line_q[record_head_q]} : beat_data;
    end
  end

  tsa_ram_256x256 u_bank0 (
    .clk        (clk),
    .enable     (rx_enable[0]),
    .write      (rx_write[0]),
    .address    (rx_address[0]),
    .write_data (rx_write_data[0]),
    .read_data  (rx_bank_data[0])
  );

  tsa_ram_256x256 u_bank1 (
    .clk        (clk),
    .enable     (rx_enable[1]),
    .write      (rx_write[1]),
    .address    (rx_address[1]),
    .write_data (rx_write_data[1]),
    .read_data  (rx_bank_data[1])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_pending_q       <= 1'b0;
      rx_read_data_valid <= 1'b0;
    end else begin
      rx_pending_q       <= rx_read_accept;
      rx_read_data_valid <= rx_pending_q;
    end
  end

  // One capture register behind a two-way select of the bank outputs
  always_ff @(posedge clk) begin
    if (rx_read_accept)
      rx_pending_bank_q <= rx_read_line[0];
    if (rx_pending_q)
      rx_read_q <= rx_bank_data[rx_pending_bank_q];
  end

  assign rx_read_data = rx_read_q;

  // ============================================================
  // Transmit pages and packet records
  // ============================================================

  logic [63:0]             page_free_q;
  logic [6:0]              free_count_q;
  logic [5:0]              next_free_q;
  logic [5:0]              page_next_q [64];

  logic [63:0]             packet_valid_q;
  logic [63:0]             packet_request_q;
  logic [63:0]             packet_response_q;
  logic [63:0]             packet_sending_q;
  logic [63:0]             packet_release_q;
  logic [63:0]             packet_ack_q;
  logic [63:0]             packet_last_q;
  logic [63:0]             packet_rnr_q;
  logic [63:0]             packet_linked_q;
  logic [63:0]             packet_path_q;
  logic [1:0]              packet_entries_q [64];
  logic [63:0]             packet_queued;
  logic [10:0]             packet_length_q [64];
  logic [23:0]             packet_psn_q [64];
  logic [7:0]              packet_qpn_q [64];
  logic [5:0]              packet_next_q [64];

  // Flag changes, one vector each
  logic [63:0]             set_valid;
  logic [63:0]             clear_valid;
  logic [63:0]             set_release;
  logic [63:0]             set_sending;
  logic [63:0]             clear_sending;
  logic [63:0]             set_linked;
  logic [63:0]             set_path;
  logic [63:0]             clear_path;
  logic [63:0]             set_rnr;
  logic [63:0]             entry_add;
  logic [63:0]             entry_remove;
  logic [63:0]             page_taken;
  logic [63:0]             page_given;

  always_comb begin
    for (int i = 0; i < 64; i++)
      packet_queued[i] = packet_entries_q[i] != 2'd0;
  end

  assign packet_waiting = packet_queued | packet_sending_q | packet_path_q;
  assign packet_rnr     = packet_rnr_q;

  // Send queue. A replay enters a packet again, so a packet may have
  // older entries ahead of its newest one; only the newest is sent.
  logic [5:0]              send_queue_q [64];
  logic [6:0]              send_head_q;
  logic [6:0]              send_tail_q;
  logic [6:0]              send_count;
  logic                    send_push;
  logic [5:0]              send_push_packet;
  logic                    send_pop;
  logic [5:0]              send_head_packet;
  logic                    send_empty;
  logic                    head_newest;
  logic                    head_drop;

  assign send_count       = send_tail_q - send_head_q;
  assign send_empty       = send_count == 7'd0;
  assign send_head_packet = send_queue_q[send_head_q[5:0]];
  assign head_newest      = !send_empty && packet_entries_q[send_head_packet] == 2'd1;
  assign head_drop        = !send_empty && (!head_newest || packet_release_q[send_head_packet]);

  // ============================================================
  // Link input: control flits and packets from the emulator
  // ============================================================

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_DATA,
    WRITER_APPEND,
    WRITER_MATCH
  } writer_state_t;

  writer_state_t           writer_state_q;
  logic [5:0]              writer_packet_q;
  logic [5:0]              writer_page_q;
  logic [5:0]              writer_line_q;
  logic                    writer_bad_q;
  logic                    writer_response_q;
  logic                    writer_read_q;
  logic [7:0]              writer_qpn_q;
  logic [23:0]             writer_psn_q;
  logic [10:0]             writer_length_q;
  logic [2:0]              writer_pages_q;
  logic [2:0]              writer_taken_q;

  logic                    link_control;
  logic                    link_data;
  logic                    link_end;
  logic [3:0]              link_flit_type;
  logic                    link_local_qpn;
  logic                    link_event_full_q;
  logic [127:0]            link_event_flit_q;

  assign link_control   = from_link_valid && from_link_kind == LINK_CONTROL;
  assign link_data      = from_link_valid && from_link_kind == LINK_DATA;
  assign link_end       = from_link_valid && from_link_kind == LINK_END;
  assign link_flit_type = from_link_data[127:124];
  assign link_local_qpn = from_link_data[23:8] == 16'd0;

  logic                    packet_accept;
  logic                    event_accept;
  logic                    data_accept;
  logic                    data_store;
  logic                    data_new_page;
  logic [5:0]              data_page;
  logic                    writer_bank;
  logic                    reader_issue;
  logic                    reader_bank;
  logic                    match_push;
  logic                    append_push;
  logic                    end_keep;
  logic [7:0]              writer_opcode;

  assign writer_opcode = from_link_data[71:64];
  assign writer_bank   = writer_line_q[0];
  assign data_new_page = writer_line_q[2:0] == 3'd0 && writer_line_q != 6'd0;
  assign data_page     = data_new_page ? next_free_q : writer_page_q;
  assign end_keep      = !from_link_data[0] && !writer_bad_q;

  // A packet is taken with room for all its pages and for its send queue
  // entry, which replays share (see the chain walker). The pages are counted
  // as the registered pick of the next page sees them.
  always_comb begin
    from_link_ready = 1'b0;
    packet_accept   = 1'b0;
    event_accept    = 1'b0;
    data_accept     = 1'b0;
    data_store      = 1'b0;
    if (enable) begin
      case (writer_state_q)
        WRITER_IDLE: begin
          if (link_control && link_flit_type == FLIT_PACKET) begin
            packet_accept   = free_seen_q >= {4'd0, from_link_pages} && send_count <= 7'd62;
            from_link_ready = packet_accept;
          end else if (link_control && link_local_qpn &&
                       (link_flit_type == FLIT_COMPLETION || link_flit_type == FLIT_QP_SETUP)) begin
            event_accept    = !link_event_full_q;
            from_link_ready = event_accept;
          end else begin
            // Anything else outside a packet is discarded
            from_link_ready = from_link_valid;
          end
        end
        WRITER_DATA: begin
          if (link_data) begin
            if (writer_line_q == 6'd40) begin
              data_accept     = 1'b1;
              from_link_ready = 1'b1;
            end else if (!(reader_issue && reader_bank == writer_bank)) begin
              data_accept     = 1'b1;
              data_store      = 1'b1;
              from_link_ready = 1'b1;
            end
          end else if (link_end) begin
            from_link_ready = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_state_q    <= WRITER_IDLE;
      link_event_full_q <= 1'b0;
    end else begin
      if (link_event_taken)
        link_event_full_q <= 1'b0;
      if (event_accept)
        link_event_full_q <= 1'b1;

      case (writer_state_q)
        WRITER_IDLE: begin
          if (packet_accept)
            writer_state_q <= WRITER_DATA;
        end
        WRITER_DATA: begin
          // A control word inside a packet ends it, and is taken afterwards
          if (link_control && enable)
            writer_state_q <= WRITER_IDLE;
          else if (link_end && enable && end_keep)
            writer_state_q <= WRITER_APPEND;
          else if (link_end && enable)
            writer_state_q <= WRITER_IDLE;
        end
        WRITER_APPEND: begin
          // Every packet is checked against its QP's state first
          if (append_taken)
            writer_state_q <= writer_response_q ? WRITER_MATCH : WRITER_IDLE;
        end
        WRITER_MATCH: begin
          if (append_result_valid && !append_result_keep)
            writer_state_q <= WRITER_IDLE;
          else if (match_valid && match_ready && (match_push || !match_hit))
            writer_state_q <= WRITER_IDLE;
        end
        default: begin
          writer_state_q <= WRITER_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (event_accept)
      link_event_flit_q <= from_link_data[127:0];
    if (packet_accept) begin
      writer_packet_q   <= next_free_q;
      writer_page_q     <= next_free_q;
      writer_line_q     <= '0;
      writer_qpn_q      <= from_link_data[7:0];
      writer_psn_q      <= from_link_data[63:40];
      writer_length_q   <= from_link_data[34:24];
      writer_pages_q    <= from_link_pages;
      writer_taken_q    <= 3'd1;
      writer_response_q <= writer_opcode >= OP_READ_RESP_FIRST && writer_opcode <= OP_READ_RESP_ONLY;
      writer_read_q     <= writer_opcode == OP_READ_REQUEST;
      // Only requests and read responses are sent, and only on a local QP
      writer_bad_q      <= !link_local_qpn || writer_opcode > OP_READ_RESP_ONLY ||
                           from_link_data[39:24] > 16'd1280;
    end
    if (data_accept && writer_line_q != 6'd40) begin
      writer_line_q <= writer_line_q + 6'd1;
      writer_page_q <= data_page;
    end
    if (data_accept && writer_line_q == 6'd40)
      writer_bad_q <= 1'b1;
    if (data_store && data_new_page)
      writer_taken_q <= writer_taken_q + 3'd1;
  end

  assign link_event_valid = link_event_full_q;
  assign link_event_flit  = link_event_flit_q;

  assign append_valid    = writer_state_q == WRITER_APPEND;
  assign append_qpn      = writer_qpn_q;
  assign append_page     = writer_packet_q;
  assign append_psn      = writer_psn_q;
  assign append_response = writer_response_q;
  assign append_read     = writer_read_q;

  // The first cycle of WRITER_MATCH carries the QP check of the response
  assign match_valid = writer_state_q == WRITER_MATCH && !append_result_valid;
  assign match_qpn   = writer_qpn_q;
  assign match_psn   = writer_psn_q;
  assign append_push = append_result_valid && append_result_keep && !writer_response_q;
  assign match_push  = match_valid && match_ready && match_hit;

  // ============================================================
  // Free list
  // ============================================================

  logic                    freeing_q;
  logic                    freeing_response_q;
  logic [5:0]              freeing_page_q;
  logic [2:0]              freeing_left_q;
  logic [6:0]              free_seen_q;
  logic [63:0]             free_candidates;
  logic [63:0]             free_pick;
  logic [5:0]              free_index;

  assign free_candidates = packet_valid_q & packet_release_q & ~packet_queued & ~packet_sending_q &
                           ~packet_path_q;
  assign free_pick       = lowest_bit(free_candidates);
  assign free_index      = bit_index(free_pick);

  always_comb begin
    page_taken = '0;
    page_given = '0;
    if (packet_accept)
      page_taken[next_free_q] = 1'b1;
    if (data_store && data_new_page)
      page_taken[next_free_q] = 1'b1;
    if (freeing_q)
      page_given[freeing_page_q] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      page_free_q  <= '1;
      free_count_q <= 7'(TX_PAGES);
      free_seen_q  <= 7'(TX_PAGES);
      next_free_q  <= '0;
      freeing_q    <= 1'b0;
    end else begin
      page_free_q  <= (page_free_q & ~page_taken) | page_given;
      free_count_q <= free_count_q + {6'd0, freeing_q} -
                      {6'd0, packet_accept} - {6'd0, data_store && data_new_page};
      free_seen_q  <= free_count_q - {6'd0, packet_accept} - {6'd0, data_store && data_new_page};
      // Pages are taken at least two cycles apart, so a registered pick is current
      next_free_q  <= bit_index(lowest_bit(page_free_q & ~page_taken));

      if (freeing_q) begin
        if (freeing_left_q == 3'd1)
          freeing_q <= 1'b0;
      end else if (|free_candidates) begin
        freeing_q <= 1'b1;
      end
    end
  end

  // The page walk itself has no reset, because freeing_q qualifies it
  always_ff @(posedge clk) begin
    if (freeing_q) begin
      freeing_page_q <= page_next_q[freeing_page_q];
      freeing_left_q <= freeing_left_q - 3'd1;
    end else if (|free_candidates) begin
      freeing_response_q <= packet_response_q[free_index];
      freeing_page_q     <= free_index;
      freeing_left_q     <= pages_of(packet_length_q[free_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (data_store && data_new_page)
      page_next_q[writer_page_q] <= next_free_q;
  end

  // ============================================================
  // Page grants by class
  // ============================================================

  logic [6:0]              held_request_q;
  logic [6:0]              held_response_q;
  logic [6:0]              granted_request_q;
  logic [6:0]              granted_response_q;
  logic [6:0]              grantable_request_q;
  logic [6:0]              grantable_response_q;
  logic [7:0]              spare_request;
  logic [7:0]              spare_response;
  logic                    grant_run_q;
  logic                    grant_settle_q;
  logic [7:0]              grant_epoch_q;
  logic                    take_response;
  logic                    take_request;
  logic [2:0]              take_pages;
  logic [6:0]              used_request;
  logic [6:0]              used_response;
  logic                    writer_cut;
  logic [2:0]              writer_untaken;

  assign take_response  = from_link_data[71:64] >= OP_READ_RESP_FIRST &&
                          from_link_data[71:64] <= OP_READ_RESP_ONLY;
  assign take_request   = packet_accept && !take_response;
  assign take_pages     = from_link_pages;
  assign used_request   = (granted_request_q < {4'd0, take_pages}) ? granted_request_q : {4'd0, take_pages};
  assign used_response  = (granted_response_q < {4'd0, take_pages}) ? granted_response_q : {4'd0, take_pages};

  // Pages counted at the PACKET flit but never taken, because the packet
  // was cut short, are given back when the writer lets it go
  assign writer_cut     = writer_release;
  assign writer_untaken = writer_pages_q - writer_taken_q;

  assign spare_request  = 8'(POOL_REQUEST) - {1'b0, held_request_q} - {1'b0, granted_request_q};
  assign spare_response = 8'(POOL_RESPONSE) - {1'b0, held_response_q} - {1'b0, granted_response_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      held_request_q  <= '0;
      held_response_q <= '0;
    end else begin
      held_request_q  <= held_request_q +
                         (take_request ? {4'd0, take_pages} : 7'd0) -
                         {6'd0, freeing_q && !freeing_response_q} -
                         ((writer_cut && !writer_response_q) ? {4'd0, writer_untaken} : 7'd0);
      held_response_q <= held_response_q +
                         ((packet_accept && take_response) ? {4'd0, take_pages} : 7'd0) -
                         {6'd0, freeing_q && freeing_response_q} -
                         ((writer_cut && writer_response_q) ? {4'd0, writer_untaken} : 7'd0);
    end
  end

  // A RESUME clears the grants and starts its epoch
  always_ff @(posedge clk) begin
    if (reset) begin
      granted_request_q  <= '0;
      granted_response_q <= '0;
    end else if (link_resume) begin
      granted_request_q  <= '0;
      granted_response_q <= '0;
    end else begin
      granted_request_q  <= granted_request_q -
                            (take_request ? used_request : 7'd0) +
                            (grant_taken ? grantable_request_q : 7'd0);
      granted_response_q <= granted_response_q -
                            ((packet_accept && take_response) ? used_response : 7'd0) +
                            (grant_taken ? grantable_response_q : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grantable_request_q  <= '0;
      grantable_response_q <= '0;
    end else begin
      grantable_request_q  <= spare_request[7] ? 7'd0 : spare_request[6:0];
      grantable_response_q <= spare_response[7] ? 7'd0 : spare_response[6:0];
    end
  end

  // The grantable counts trail the held and granted counts by a cycle, so
  // no grant is offered in the cycle after a take, a grant or a RESUME
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_run_q    <= 1'b0;
      grant_settle_q <= 1'b1;
    end else begin
      grant_settle_q <= packet_accept || grant_taken || link_resume;
      if (link_reset)
        grant_run_q <= 1'b0;
      else if (link_resume)
        grant_run_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      grant_epoch_q <= '0;
    else if (link_resume)
      grant_epoch_q <= link_resume_epoch;
  end

  // No grant is taken in the RESUME cycle, since it would carry the old epoch
  // and be dropped by the emulator while counted here
  assign grant_valid    = grant_run_q && !grant_settle_q && !link_reset && !link_resume &&
                          (grantable_request_q != 7'd0 || grantable_response_q != 7'd0);
  assign grant_request  = grantable_request_q;
  assign grant_response = grantable_response_q;
  assign grant_epoch    = grant_epoch_q;

  // ============================================================
  // Chain walker
  // ============================================================

  logic                    walking_q;
  logic                    walk_replay_q;
  logic [5:0]              walk_cursor_q;
  logic [23:0]             walk_limit_q;
  logic [2:0]              walk_mode_q;
  logic [7:0]              walk_qpn_q;
  logic [5:0]              walk_new_head_q;
  logic                    walk_done_q;
  logic                    walk_freeable;
  logic                    walk_linked;
  logic                    walk_push;
  logic                    walk_push_wanted;
  logic                    walk_room;
  logic                    walk_step;

  // A replay enters every packet from the replay point again, queued or not,
  // so the QP's packets leave in PSN order. One send queue entry is kept for
  // a packet that the writer may still enter, and a packet has at most three.
  assign walk_room        = send_count < ((writer_state_q == WRITER_IDLE) ? 7'd63 : 7'd62) &&
                            packet_entries_q[walk_cursor_q] != 2'd3;
  assign walk_freeable    = walk_mode_q == WALK_FREE_ALL ||
                            !psn_behind(walk_limit_q, packet_psn_q[walk_cursor_q]);
  assign walk_linked      = packet_linked_q[walk_cursor_q];
  assign walk_push_wanted = walking_q && walk_replay_q && !packet_release_q[walk_cursor_q];
  assign walk_push        = walk_push_wanted && walk_room && !append_push && !match_push;
  assign walk_step        = walking_q && (!walk_push_wanted || walk_push);

  always_ff @(posedge clk) begin
    if (reset) begin
      walking_q   <= 1'b0;
      walk_done_q <= 1'b0;
    end else begin
      if (walk_done_taken)
        walk_done_q <= 1'b0;
      if (walk_valid) begin
        walking_q <= 1'b1;
      end else if (walk_step && !walk_replay_q) begin
        if ((walk_freeable && !walk_linked) || (!walk_freeable && walk_mode_q != WALK_FREE_REPLAY)) begin
          walking_q   <= 1'b0;
          walk_done_q <= 1'b1;
        end
      end else if (walk_step && !walk_linked) begin
        walking_q   <= 1'b0;
        walk_done_q <= 1'b1;
      end
    end
  end

  // The walk's fields have no reset, because walking_q and walk_done_q
  // qualify every use of them
  always_ff @(posedge clk) begin
    if (walk_valid) begin
      walk_replay_q   <= walk_mode == WALK_REPLAY_ALL;
      walk_cursor_q   <= walk_head;
      walk_limit_q    <= walk_limit;
      walk_mode_q     <= walk_mode;
      walk_qpn_q      <= walk_qpn;
      walk_new_head_q <= walk_head;
    end else if (walk_step && !walk_replay_q) begin
      if (walk_freeable && walk_linked) begin
        walk_cursor_q <= packet_next_q[walk_cursor_q];
      end else if (walk_freeable) begin
        walk_done_empty <= 1'b1;
      end else if (walk_mode_q == WALK_FREE_REPLAY) begin
        walk_replay_q   <= 1'b1;
        walk_new_head_q <= walk_cursor_q;
      end else begin
        walk_done_empty <= 1'b0;
        walk_new_head_q <= walk_cursor_q;
      end
    end else if (walk_step) begin
      if (walk_linked) begin
        walk_cursor_q <= packet_next_q[walk_cursor_q];
      end else begin
        walk_done_empty <= 1'b0;
      end
    end
  end

  assign walk_done_valid = walk_done_q;
  assign walk_done_qpn   = walk_qpn_q;
  assign walk_done_head  = walk_new_head_q;

  // A chain freed whole stops its requests in the transmit path
  logic                    chain_freeing;

  assign cancel_valid  = walk_valid && walk_mode == WALK_FREE_ALL;
  assign cancel_qpn    = walk_qpn;
  assign chain_freeing = walking_q && walk_mode_q == WALK_FREE_ALL;

  // ============================================================
  // Transmit reader
  // ============================================================

  logic                    reader_active_q;
  logic [5:0]              reader_packet_q;
  logic [5:0]              reader_page_q;
  logic [5:0]              reader_line_q;
  logic [5:0]              reader_last_line_q;
  logic                    reader_ack_q;
  logic [10:0]             reader_length_q;
  logic                    reader_done_q;
  logic                    reader_response_q;
  logic                    reader_request_q;
  logic [7:0]              reader_qpn_q;
  logic                    reader_last;
  logic                    reader_free;
  logic                    reader_start;
  logic [10:0]             head_length;
  logic [5:0]              head_last_line;
  logic [1:0]              order_count_q;
  logic                    order_pop;
  logic [1:0]              packets_open_q;
  logic [DONE_BITS:0]      done_count_q;
  logic [2:0]              path_count_q;
  logic                    leaving_q;
  logic                    done_room;

  // Every packet that may still report on leaving has a done entry kept
  assign done_room      = (DONE_BITS+3)'(done_count_q) + (DONE_BITS+3)'(packets_open_q) +
                          (DONE_BITS+3)'(path_count_q) + (DONE_BITS+3)'(leaving_q) <
                          (DONE_BITS+3)'(DONE_DEPTH);
  assign head_length    = packet_length_q[send_head_packet];
  assign head_last_line = 6'((head_length - 11'd1) >> 5);
  assign reader_last    = reader_line_q == reader_last_line_q;
  assign reader_issue   = reader_active_q && (order_count_q - {1'b0, order_pop}) < 2'd2;
  assign reader_bank    = reader_line_q[0];
  assign reader_free    = !reader_active_q || (reader_issue && reader_last);
  assign reader_start   = reader_free && head_newest && !packet_release_q[send_head_packet] &&
                          !packet_sending_q[send_head_packet] && !packet_path_q[send_head_packet] &&
                          done_room;
  assign send_pop       = head_drop || reader_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      reader_active_q <= 1'b0;
    end else begin
      if (reader_start)
        reader_active_q <= 1'b1;
      else if (reader_issue && reader_last)
        reader_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reader_start) begin
      reader_packet_q    <= send_head_packet;
      reader_page_q      <= send_head_packet;
      reader_line_q      <= '0;
      reader_last_line_q <= (head_length == 11'd0) ? 6'd0 : head_last_line;
      reader_ack_q       <= packet_request_q[send_head_packet] &&
                            (packet_ack_q[send_head_packet] || free_count_q <= 7'(TX_PAGES / 4));
      reader_length_q    <= head_length;
      reader_request_q   <= packet_request_q[send_head_packet];
      reader_response_q  <= packet_response_q[send_head_packet];
      reader_done_q      <= packet_response_q[send_head_packet] && packet_last_q[send_head_packet];
      reader_qpn_q       <= packet_qpn_q[send_head_packet];
    end else if (reader_issue) begin
      reader_line_q <= reader_line_q + 6'd1;
      if (reader_line_q[2:0] == 3'd7)
        reader_page_q <= page_next_q[reader_page_q];
    end
  end

  // Banks 2 and 3, line n of a packet in bank n % 2; the reader has the bank first
  logic [1:0]              tx_enable;
  logic [1:0]              tx_write;
  logic [7:0]              tx_address [2];
  logic [255:0]            tx_write_data;
  logic [255:0]            tx_bank_data [2];

  assign tx_write_data = from_link_two ? from_link_data : {128'd0, from_link_data[127:0]};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      tx_enable[b]  = 1'b0;
      tx_write[b]   = 1'b0;
      tx_address[b] = {reader_page_q, reader_line_q[2:1]};
      if (reader_issue && reader_bank == b[0]) begin
        tx_enable[b] = 1'b1;
      end else if (data_store && writer_bank == b[0]) begin
        tx_enable[b]  = 1'b1;
        tx_write[b]   = 1'b1;
        tx_address[b] = {data_page, writer_line_q[2:1]};
      end
    end
  end

  tsa_ram_256x256 u_bank2 (
    .clk        (clk),
    .enable     (tx_enable[0]),
    .write      (tx_write[0]),
    .address    (tx_address[0]),
    .write_data (tx_write_data),
    .read_data  (tx_bank_data[0])
  );

  tsa_ram_256x256 u_bank3 (
    .clk        (clk),
    .enable     (tx_enable[1]),
    .write      (tx_write[1]),
    .address    (tx_address[1]),
    .write_data (tx_write_data),
    .read_data  (tx_bank_data[1])
  );

  // ============================================================
  // Output slots towards txq
  // ============================================================

  // Two slots cover the two cycles from a bank read to its line. A slot is
  // claimed at the read, so a line never waits for room.
  logic                    order_write_q;
  logic                    order_read_q;
  logic [1:0]              order_ready_q;
  logic [255:0]            order_data_q [2];
  logic [5:0]              order_packet_q [2];
  logic [1:0]              order_first_q;
  logic [1:0]              order_last_q;
  logic [1:0]              order_ack_q;
  logic [10:0]             order_length_q [2];
  logic [1:0]              order_done_q;
  logic [1:0]              order_request_q;
  logic [1:0]              order_response_q;
  logic [7:0]              order_qpn_q [2];
  logic                    inflight_q;
  logic                    inflight_slot_q;
  logic                    inflight_bank_q;
  logic                    discarding_q;
  logic                    head_ready;
  logic                    head_discard;
  logic                    head_cancelled;
  logic                    head_first;
  logic                    head_last;
  logic [5:0]              head_packet;
  logic                    txq_pop;

  assign head_packet  = order_packet_q[order_read_q];
  assign head_first   = order_first_q[order_read_q];
  assign head_last    = order_last_q[order_read_q];
  assign head_ready   = order_count_q != 2'd0 && order_ready_q[order_read_q];

  // A request released before its first line is taken is never sent; its
  // lines are read out and dropped, and its pages wait for the last one.
  // While a freed chain is walked, its requests count as released.
  assign head_cancelled = chain_freeing && order_request_q[order_read_q] &&
                          order_qpn_q[order_read_q] == walk_qpn_q;
  assign head_discard   = head_ready &&
                          (discarding_q || (head_first && (packet_release_q[head_packet] || head_cancelled)));

  assign txq_valid       = head_ready && !head_discard;
  assign txq_pop         = txq_valid && txq_ready;
  assign order_pop       = txq_pop || head_discard;
  assign txq_data        = order_data_q[order_read_q];
  assign txq_first       = head_first;
  assign txq_last        = head_last;
  assign txq_length      = order_length_q[order_read_q];
  assign txq_ack_request = order_ack_q[order_read_q];
  assign txq_qpn         = order_qpn_q[order_read_q];
  assign txq_request     = order_request_q[order_read_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      order_count_q  <= '0;
      order_write_q  <= 1'b0;
      order_read_q   <= 1'b0;
      order_ready_q  <= '0;
      inflight_q     <= 1'b0;
      discarding_q   <= 1'b0;
      packets_open_q <= '0;
    end else begin
      inflight_q    <= reader_issue;
      order_count_q <= order_count_q + {1'b0, reader_issue} - {1'b0, order_pop};
      if (reader_issue)
        order_write_q <= !order_write_q;
      if (order_pop) begin
        order_read_q                <= !order_read_q;
        order_ready_q[order_read_q] <= 1'b0;
      end
      if (inflight_q)
        order_ready_q[inflight_slot_q] <= 1'b1;

      if (head_discard && head_last)
        discarding_q <= 1'b0;
      else if (head_discard)
        discarding_q <= 1'b1;

      packets_open_q <= packets_open_q + {1'b0, reader_start} - {1'b0, order_pop && head_last};
    end
  end

  always_ff @(posedge clk) begin
    if (reader_issue) begin
      inflight_slot_q                  <= order_write_q;
      inflight_bank_q                  <= reader_bank;
      order_packet_q[order_write_q]    <= reader_packet_q;
      order_first_q[order_write_q]     <= reader_line_q == 6'd0;
      order_last_q[order_write_q]      <= reader_last;
      order_ack_q[order_write_q]       <= reader_ack_q;
      order_length_q[order_write_q]    <= reader_length_q;
      order_done_q[order_write_q]      <= reader_done_q;
      order_request_q[order_write_q]   <= reader_request_q;
      order_response_q[order_write_q]  <= reader_response_q;
      order_qpn_q[order_write_q]       <= reader_qpn_q;
    end
    if (inflight_q)
      order_data_q[inflight_slot_q] <= tx_bank_data[inflight_bank_q];
  end

  // ============================================================
  // Packets in the transmit scheduler
  // ============================================================

  // A packet enters at its first line. It leaves at the scheduler's report
  // when dropped, and when started it waits for its last beat to be taken
  // by the MAC. The scheduler holds at most four txq packets.
  logic [5:0]              path_packet_q [4];
  logic [7:0]              path_qpn_q [4];
  logic [3:0]              path_request_q;
  logic [1:0]              path_write_q;
  logic [1:0]              path_read_q;
  logic                    path_push;
  logic                    path_pop;
  logic [5:0]              path_head_packet;

  assign path_push        = txq_pop && head_first;
  assign path_pop         = txq_started || txq_dropped;
  assign path_head_packet = path_packet_q[path_read_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      path_write_q <= '0;
      path_read_q  <= '0;
      path_count_q <= '0;
    end else begin
      if (path_push)
        path_write_q <= path_write_q + 2'd1;
      if (path_pop)
        path_read_q <= path_read_q + 2'd1;
      path_count_q <= path_count_q + 3'(path_push) - 3'(path_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (path_push) begin
      path_packet_q[path_write_q]  <= head_packet;
      path_qpn_q[path_write_q]     <= order_qpn_q[order_read_q];
      path_request_q[path_write_q] <= order_request_q[order_read_q];
    end
  end

  // Started packet at the MAC
  logic [5:0]              leaving_packet_q;
  logic [7:0]              leaving_qpn_q;
  logic                    leaving_request_q;

  // Only the MAC register lies between a start and its packet's last beat,
  // so one started packet at most waits here. The next start is reported
  // no earlier than the cycle of this one's send.
  always_ff @(posedge clk) begin
    if (reset)
      leaving_q <= 1'b0;
    else
      leaving_q <= txq_started || (leaving_q && !txq_sent);
  end

  always_ff @(posedge clk) begin
    if (txq_started) begin
      leaving_packet_q  <= path_head_packet;
      leaving_qpn_q     <= path_qpn_q[path_read_q];
      leaving_request_q <= path_request_q[path_read_q];
    end
  end

  // ============================================================
  // Done queue: requests sent and READs answered, for the QP unit
  // ============================================================

  // A READ is answered when its last response line is taken, and a request
  // is sent when the MAC takes its last beat, so two entries can be
  // written in one cycle
  logic [7:0]              done_qpn_q [DONE_DEPTH];
  logic [DONE_DEPTH-1:0]   done_read_q;
  logic [DONE_BITS-1:0]    done_head_q;
  logic [DONE_BITS-1:0]    done_tail;
  logic                    done_push_read;
  logic                    done_push_sent;

  assign done_push_read = txq_pop && head_last && order_done_q[order_read_q];
  assign done_push_sent = txq_sent && leaving_request_q;
  assign done_tail      = done_head_q + done_count_q[DONE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      done_head_q  <= '0;
      done_count_q <= '0;
    end else begin
      if (done_taken)
        done_head_q <= done_head_q + 1'b1;
      done_count_q <= done_count_q + (DONE_BITS+1)'(done_push_read) +
                      (DONE_BITS+1)'(done_push_sent) - (DONE_BITS+1)'(done_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (done_push_read) begin
      done_qpn_q[done_tail]  <= order_qpn_q[order_read_q];
      done_read_q[done_tail] <= 1'b1;
    end
    if (done_push_sent) begin
      done_qpn_q[done_tail + DONE_BITS'(done_push_read)]  <= leaving_qpn_q;
      done_read_q[done_tail + DONE_BITS'(done_push_read)] <= 1'b0;
    end
  end

  assign done_valid     = done_count_q != '0;
  assign done_qpn       = done_qpn_q[done_head_q];
  assign done_read      = done_read_q[done_head_q];

  // ============================================================
  // Send queue
  // ============================================================

  always_comb begin
    send_push        = 1'b0;
    send_push_packet = append_result_page;
    if (append_push) begin
      send_push = 1'b1;
    end else if (match_push) begin
      send_push        = 1'b1;
      send_push_packet = writer_packet_q;
    end else if (walk_push) begin
      send_push        = 1'b1;
      send_push_packet = walk_cursor_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_head_q <= '0;
      send_tail_q <= '0;
    end else begin
      if (send_push)
        send_tail_q <= send_tail_q + 7'd1;
      if (send_pop)
        send_head_q <= send_head_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (send_push)
      send_queue_q[send_tail_q[5:0]] <= send_push_packet;
  end

  // ============================================================
  // Packet records
  // ============================================================

  logic                    writer_release;
  logic                    writer_finish;

  assign writer_finish  = enable && writer_state_q == WRITER_DATA && (link_control || link_end);
  assign writer_release = writer_finish && !(link_end && end_keep);

  always_comb begin
    set_valid     = '0;
    clear_valid   = '0;
    set_release   = '0;
    set_sending   = '0;
    clear_sending = '0;
    set_linked    = '0;
    set_path      = '0;
    clear_path    = '0;
    set_rnr       = '0;
    entry_add     = '0;
    entry_remove  = '0;

    if (packet_accept)
      set_valid[next_free_q] = 1'b1;
    // A packet record is cleared as its pages start to return
    if (!freeing_q)
      clear_valid = free_pick;

    if (writer_release)
      set_release[writer_packet_q] = 1'b1;
    if (match_valid && match_ready && !match_hit)
      set_release[writer_packet_q] = 1'b1;
    if (append_result_valid && !append_result_keep)
      set_release[append_result_page] = 1'b1;
    if (walk_step && !walk_replay_q && walk_freeable)
      set_release[walk_cursor_q] = 1'b1;
    // The packet that an RNR NAK refused waits out the RNR delay
    if (walk_step && !walk_replay_q && !walk_freeable && walk_mode_q == WALK_FREE_MARK)
      set_rnr[walk_cursor_q] = 1'b1;
    if (txq_pop && head_last && order_response_q[order_read_q])
      set_release[head_packet] = 1'b1;

    if (send_push)
      entry_add[send_push_packet] = 1'b1;
    if (send_pop)
      entry_remove[send_head_packet] = 1'b1;

    if (reader_start)
      set_sending[send_head_packet] = 1'b1;
    if (order_pop && head_last)
      clear_sending[head_packet] = 1'b1;
    if (path_push)
      set_path[head_packet] = 1'b1;
    if (txq_dropped)
      clear_path[path_head_packet] = 1'b1;
    if (txq_sent)
      clear_path[leaving_packet_q] = 1'b1;

    if (append_result_valid && append_result_link)
      set_linked[append_result_tail] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid_q   <= '0;
      packet_release_q <= '0;
      packet_sending_q <= '0;
      packet_linked_q  <= '0;
      packet_path_q    <= '0;
      packet_rnr_q     <= '0;
      for (int i = 0; i < 64; i++)
        packet_entries_q[i] <= '0;
    end else begin
      packet_valid_q   <= (packet_valid_q | set_valid) & ~clear_valid;
      packet_release_q <= (packet_release_q | set_release) & ~clear_valid & ~set_valid;
      packet_sending_q <= (packet_sending_q | set_sending) & ~clear_sending;
      packet_linked_q  <= (packet_linked_q | set_linked) & ~set_valid;
      packet_path_q    <= (packet_path_q | set_path) & ~clear_path;
      packet_rnr_q     <= (packet_rnr_q | set_rnr) & ~set_valid & ~set_sending;
      for (int i = 0; i < 64; i++)
        packet_entries_q[i] <= packet_entries_q[i] + 2'(entry_add[i]) - 2'(entry_remove[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (packet_accept) begin
      packet_request_q[next_free_q]   <= writer_opcode <= OP_READ_REQUEST;
      packet_response_q[next_free_q]  <= writer_opcode >= OP_READ_RESP_FIRST &&
                                         writer_opcode <= OP_READ_RESP_ONLY;
      packet_ack_q[next_free_q]       <= 1'b0;
      packet_last_q[next_free_q]      <= 1'b0;
      packet_psn_q[next_free_q]       <= from_link_data[63:40];
      packet_qpn_q[next_free_q]       <= from_link_data[7:0];
    end
    // A packet cut short keeps the length of the lines it holds, which
    // sets the pages to free
    if (writer_finish)
      packet_length_q[writer_packet_q] <= writer_release ? {writer_line_q, 5'd0} : writer_length_q;
    if (match_push)
      packet_last_q[writer_packet_q] <= match_last;
    if (append_result_valid)
      packet_ack_q[append_result_page] <= append_result_ack_request;
    if (append_result_valid && append_result_link)
      packet_next_q[append_result_tail] <= append_result_page;
  end

  // ============================================================
  // Counters
  // ============================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      events <= '0;
    end else begin
      events                   <= '0;
      events[COUNT_TX_PACKETS] <= txq_sent;
    end
  end

  // ============================================================
  // Checks
  // ============================================================

  // The record queue is sized for a burst of four verdicts
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(verdict_record && record_count_q == (RQ_BITS+1)'(RECORD_DEPTH) && !record_write))
        else $error("receive record queue overflow");
      assert (!(send_push && send_count == 7'd64 && !send_pop))
        else $error("send queue overflow");
      assert ({1'b0, held_request_q} + {1'b0, held_response_q} + {1'b0, free_count_q} ==
              8'(TX_PAGES) + 8'(writer_state_q == WRITER_DATA ? writer_untaken : 3'd0))
        else $error("held pages differ from the free list");
      assert (!(path_push && path_count_q == 3'd4 && !path_pop))
        else $error("transmit path list overflow");
      assert (!(path_pop && path_count_q == 3'd0))
        else $error("transmit report without a packet");
      assert (!(txq_sent && !leaving_q))
        else $error("transmit send report without a started packet");
      assert (!(txq_started && leaving_q && !txq_sent))
        else $error("transmit start report ahead of the previous send");
      assert ((DONE_BITS+2)'(done_count_q) + (DONE_BITS+2)'(done_push_read) + (DONE_BITS+2)'(done_push_sent) <=
              (DONE_BITS+2)'(DONE_DEPTH) + (DONE_BITS+2)'(done_taken))
        else $error("done queue overflow");
    end
  end

  logic unused_link;
  assign unused_link = ^{from_link_data[255:128], from_link_data[123:72]};

endmodule

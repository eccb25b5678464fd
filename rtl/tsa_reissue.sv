// ==============================================================
// tsa_reissue.sv   deliveries, notices and outstanding READs
// ==============================================================

module tsa_reissue
  import tsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    reset_late,
  input  logic                    link_reset,

  // Receive half
  input  logic                    rx_record_valid,
  input  logic [8:0]              rx_head_line,
  output logic                    rx_head_pop,
  output logic [5:0]              rx_head_lines,
  output logic                    rx_free_pop,
  output logic [5:0]              rx_free_lines,
  output logic                    rx_rewind,
  output logic                    rx_read_valid,
  output logic [8:0]              rx_read_line,
  input  logic                    rx_read_accept,
  input  logic                    rx_read_data_valid,
  input  logic [255:0]            rx_read_data,

  // Words to the link
  output logic                    to_link_valid,
  input  logic                    to_link_ready,
  output logic [255:0]            to_link_data,
  output logic                    to_link_two,
  output logic                    to_link_end,
  input  logic [6:0]              sent_end_report,

  // Outstanding READs
  input  logic                    read_entry_valid,
  input  logic [7:0]              read_entry_qpn,
  input  logic [23:0]             read_entry_psn,
  input  logic [23:0]             read_entry_count,
  input  logic                    read_entry_duplicate,
  input  logic                    read_cancel,
  output logic                    read_room,
  input  logic                    match_valid,
  input  logic [7:0]              match_qpn,
  input  logic [23:0]             match_psn,
  output logic                    match_ready,
  output logic                    match_hit,
  output logic                    match_last,

  // Notices from the QP unit
  input  logic                    notice_valid,
  input  logic [1:0]              notice_kind,
  input  logic [7:0]              notice_qpn,
  input  logic [23:0]             notice_psn,
  output logic                    notice_room,

  // Page grants from the staging buffer
  input  logic                    grant_valid,
  input  logic [6:0]              grant_request,
  input  logic [6:0]              grant_response,
  input  logic [7:0]              grant_epoch,
  output logic                    grant_taken,

  output logic [COUNT_EVENTS-1:0] events
);

  localparam logic [1:0] NOTICE_ACKED   = 2'd0;
  localparam logic [1:0] NOTICE_ERROR   = 2'd1;
  localparam logic [1:0] NOTICE_CNP     = 2'd2;

  localparam int READ_TABLE = 128;

  // ============================================================
  // Notice queue
  // ============================================================

  localparam int NOTICE_DEPTH = 4;

  logic [1:0]   notice_kind_q [NOTICE_DEPTH];
  logic [7:0]   notice_qpn_q [NOTICE_DEPTH];
  logic [23:0]  notice_psn_q [NOTICE_DEPTH];
  logic [1:0]   notice_head_q;
  logic [2:0]   notice_count_q;
  logic [1:0]   notice_tail;
  logic         notice_pop;
  logic [127:0] notice_flit;

  // Only ACKED and ERROR notices are queued, each decided while there is
  // room. Two may be decided before the count shows them.
  assign notice_tail = notice_head_q + notice_count_q[1:0];
  assign notice_room = notice_count_q <= 3'd2;

  logic         cnp_notice;
  logic         notice_push;

  assign cnp_notice  = notice_valid && notice_kind == NOTICE_CNP;
  assign notice_push = notice_valid && !cnp_notice;

  always_ff @(posedge clk) begin
    if (reset) begin
      notice_head_q  <= '0;
      notice_count_q <= '0;
    end else begin
      if (notice_pop)
        notice_head_q <= notice_head_q + 2'd1;
      notice_count_q <= notice_count_q + {2'd0, notice_push} - {2'd0, notice_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (notice_push) begin
      notice_kind_q[notice_tail] <= notice_kind;
      notice_qpn_q[notice_tail]  <= notice_qpn;
      notice_psn_q[notice_tail]  <= notice_psn;
    end
  end

  // ============================================================
  // Delivery of the receive half, in arrival order
  // ============================================================

  typedef enum logic [3:0] {
    SEND_IDLE,
    SEND_RECORD,
    SEND_RECORD_WAIT,
    SEND_SKIP,
    SEND_PACKET,
    SEND_READ,
    SEND_WAIT,
    SEND_DATA,
    SEND_END,
    SEND_NOTICE
  } send_state_t;

  send_state_t  state_q;
  logic [8:0]   line_q;
  logic [10:0]  remaining_q;
  logic [31:0]  byte_keep;
  logic [255:0] data_masked;
  logic [127:0] packet_flit;
  logic         others_waiting;
  logic         grant_turn_q;
  logic         notice_grant_q;
  logic [6:0]   grant_request_q;
  logic [6:0]   grant_response_q;
  logic [7:0]   grant_epoch_q;

  // Record line of the packet at the head of the ring
  logic [10:0]  record_length_q;
  logic [7:0]   record_qpn_q;
  logic [23:0]  record_psn_q;
  logic [7:0]   record_opcode_q;
  logic         record_deliver_q;
  logic         record_duplicate_q;
  logic [5:0]   record_beats_q;

  always_comb begin
    for (int i = 0; i < 32; i++)
      byte_keep[i] = remaining_q > 11'(i);
    for (int i = 0; i < 32; i++)
      data_masked[i*8 +: 8] = byte_keep[i] ? rx_read_data[i*8 +: 8] : 8'd0;
  end

  always_comb begin
    packet_flit          = '0;
    packet_flit[127:124] = FLIT_PACKET;
    packet_flit[72]      = record_duplicate_q;
    packet_flit[71:64]   = record_opcode_q;
    packet_flit[63:40]   = record_psn_q;
    packet_flit[39:24]   = {5'd0, record_length_q};
    packet_flit[23:0]    = {16'd0, record_qpn_q};
  end

  // Nothing is offered while the link is in reset
  always_comb begin
    to_link_valid = 1'b0;
    to_link_data  = '0;
    to_link_two   = 1'b0;
    to_link_end   = 1'b0;
    case (state_q)
      SEND_PACKET: begin
        to_link_valid       = !link_reset;
        to_link_data[127:0] = packet_flit;
      end
      SEND_DATA: begin
        to_link_valid = !link_reset;
        to_link_data  = data_masked;
        to_link_two   = remaining_q > 11'd16;
      end
      SEND_END: begin
        to_link_valid          = !link_reset;
        to_link_end            = 1'b1;
        to_link_data[127:124]  = FLIT_END;
      end
      SEND_NOTICE: begin
        to_link_valid       = !link_reset;
        to_link_data[127:0] = notice_flit;
      end
      default: begin
      end
    endcase
  end

  logic         link_taken;

  assign link_taken    = to_link_valid && to_link_ready;
  assign rx_read_valid = state_q == SEND_RECORD || state_q == SEND_READ;
  assign rx_read_line  = line_q;
  assign notice_pop    = state_q == SEND_NOTICE && link_taken && !notice_cnp_q && !notice_grant_q;

  // A GRANT goes between messages. When other messages wait it takes every
  // other turn, so that neither deliveries nor notices hold it back for
  // more than one message, and a stream of small grants cannot starve them.
  assign others_waiting = notice_count_q != 3'd0 || cnp_found ||
                          (rx_record_valid && held_room && !rewind_pending_q && !cnp_any);
  assign grant_taken    = state_q == SEND_IDLE && !reset_late && !link_reset && grant_valid &&
                          (grant_turn_q || !others_waiting);

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_turn_q   <= 1'b1;
      notice_grant_q <= 1'b0;
    end else begin
      if (grant_taken)
        grant_turn_q <= 1'b0;
      else if (state_q == SEND_IDLE && others_waiting && !link_reset)
        grant_turn_q <= 1'b1;
      if (state_q == SEND_IDLE)
        notice_grant_q <= grant_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_taken) begin
      grant_request_q  <= grant_request;
      grant_response_q <= grant_response;
      grant_epoch_q    <= grant_epoch;
    end
  end

  // The head moves on once the END flit is taken. Its lines are held until
  // the bridge reports that END sent on the link.
  assign rx_head_pop   = (state_q == SEND_SKIP && !link_reset) ||
                         (state_q == SEND_END && link_taken);
  assign rx_head_lines = record_beats_q + 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= SEND_IDLE;
    end else if (link_reset) begin
      state_q <= SEND_IDLE;
    end else begin
      case (state_q)
        // A CNP notice that waits for the start to wrap still goes ahead
        // of the next delivery
        SEND_IDLE: begin
          if (grant_taken)
            state_q <= SEND_NOTICE;
          else if (notice_count_q != 3'd0 || cnp_found)
            state_q <= SEND_NOTICE;
          else if (rx_record_valid && held_room && !rewind_pending_q && !cnp_any)
            state_q <= SEND_RECORD;
        end
        SEND_RECORD: begin
          if (rx_read_accept)
            state_q <= SEND_RECORD_WAIT;
        end
        SEND_RECORD_WAIT: begin
          if (rx_read_data_valid)
            state_q <= rx_read_data[51] ? SEND_PACKET : SEND_SKIP;
        end
        SEND_SKIP: begin
          state_q <= SEND_IDLE;
        end
        SEND_PACKET: begin
          if (link_taken)
            state_q <= (record_length_q == 11'd0) ? SEND_END : SEND_READ;
        end
        SEND_READ: begin
          if (rx_read_accept)
            state_q <= SEND_WAIT;
        end
        SEND_WAIT: begin
          if (rx_read_data_valid)
            state_q <= SEND_DATA;
        end
        SEND_DATA: begin
          if (link_taken)
            state_q <= (remaining_q <= 11'd32) ? SEND_END : SEND_READ;
        end
        SEND_END: begin
          if (link_taken)
            state_q <= SEND_IDLE;
        end
        SEND_NOTICE: begin
          if (link_taken)
            state_q <= SEND_IDLE;
        end
        default: begin
          state_q <= SEND_IDLE;
        end
      endcase
    end
  end

  // Record fields: 10:0 length, 18:11 QPN, 42:19 PSN, 50:43 opcode,
  // 51 deliver, 52 duplicate, 58:53 beats
  always_ff @(posedge clk) begin
    if (state_q == SEND_IDLE)
      line_q <= rx_head_line;
    else if (state_q == SEND_PACKET)
      line_q <= rx_head_line + 9'd1;
    else if (state_q == SEND_DATA && link_taken)
      line_q <= line_q + 9'd1;

    if (state_q == SEND_RECORD_WAIT && rx_read_data_valid) begin
      record_length_q    <= rx_read_data[10:0];
      record_qpn_q       <= rx_read_data[18:11];
      record_psn_q       <= rx_read_data[42:19];
      record_opcode_q    <= rx_read_data[50:43];
      record_deliver_q   <= rx_read_data[51];
      record_duplicate_q <= rx_read_data[52];
      record_beats_q     <= rx_read_data[58:53];
    end

    if (state_q == SEND_PACKET)
      remaining_q <= record_length_q;
    else if (state_q == SEND_DATA && link_taken)
      remaining_q <= remaining_q - 11'd32;
  end

  // ============================================================
  // CNP notices, one pending bit a QP
  // ============================================================

  // A CNP arrives with no regard to the notice room, so it only sets its
  // QP's bit, which then stands for every CNP of that QP until its notice is
  // taken. A CNP in the cycle that its QP's notice is taken sets the bit
  // again, to avoid losing it.
  logic [255:0] cnp_pending_q;
  logic [255:0] cnp_ahead;
  logic [7:0]   cnp_start_q;
  logic         cnp_any;
  logic         cnp_found;
  logic [7:0]   cnp_pick;
  logic         cnp_choose;
  logic         cnp_turn_q;
  logic         notice_cnp_q;
  logic [7:0]   notice_cnp_qpn_q;
  logic         cnp_sent;

  // Round robin from the QP after the last one sent
  always_comb begin
    for (int q = 0; q < 256; q++)
      cnp_ahead[q] = cnp_pending_q[q] && 8'(q) >= cnp_start_q;
  end

  assign cnp_any   = |cnp_pending_q;
  assign cnp_found = |cnp_ahead;
  assign cnp_pick  = lowest_set(cnp_ahead);

  // Queued notices and CNP notices take turns when both wait
  assign cnp_choose = cnp_found && (notice_count_q == 3'd0 || cnp_turn_q);
  assign cnp_sent   = state_q == SEND_NOTICE && link_taken && notice_cnp_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cnp_pending_q <= '0;
    end else begin
      for (int q = 0; q < 256; q++)
        if (cnp_notice && notice_qpn == 8'(q))
          cnp_pending_q[q] <= 1'b1;
        else if (cnp_sent && notice_cnp_qpn_q == 8'(q))
          cnp_pending_q[q] <= 1'b0;
    end
  end

  // With nothing pending at or after the start, the start wraps to QP 0
  always_ff @(posedge clk) begin
    if (reset) begin
      cnp_start_q  <= '0;
      cnp_turn_q   <= 1'b0;
      notice_cnp_q <= 1'b0;
    end else begin
      if (cnp_sent)
        cnp_start_q <= notice_cnp_qpn_q + 8'd1;
      else if (!cnp_found)
        cnp_start_q <= '0;
      if (state_q == SEND_NOTICE && link_taken && !notice_grant_q)
        cnp_turn_q <= !notice_cnp_q;
      if (state_q == SEND_IDLE)
        notice_cnp_q <= cnp_choose && !grant_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == SEND_IDLE)
      notice_cnp_qpn_q <= cnp_pick;
  end

  // Lowest set bit, as a tree of pairs
  function automatic logic [7:0] lowest_set(logic [255:0] bits);
    logic [255:0] found;
    logic [7:0]   index [256];
    for (int i = 0; i < 256; i++) begin
      found[i] = bits[i];
      index[i] = 8'(i);
    end
    for (int level = 0; level < 8; level++)
      for (int i = 0; i < (128 >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : index[2*i+1];
        found[i] = found[2*i] || found[2*i+1];
      end
    return index[0];
  endfunction

  // ============================================================
  // Notice flits
  // ============================================================

  always_comb begin
    notice_flit = '0;
    if (notice_grant_q) begin
      notice_flit[127:124] = FLIT_GRANT;
      notice_flit[23:16]   = grant_epoch_q;
      notice_flit[14:8]    = grant_response_q;
      notice_flit[6:0]     = grant_request_q;
    end else if (notice_cnp_q) begin
      notice_flit[127:124] = FLIT_CNP_RECEIVED;
      notice_flit[23:0]    = {16'd0, notice_cnp_qpn_q};
    end else begin
      notice_flit[23:0] = {16'd0, notice_qpn_q[notice_head_q]};
      case (notice_kind_q[notice_head_q])
        NOTICE_ACKED: begin
          notice_flit[127:124] = FLIT_ACKED;
          notice_flit[47:24]   = notice_psn_q[notice_head_q];
        end
        NOTICE_ERROR: begin
          notice_flit[127:124] = FLIT_ERROR;
          notice_flit[31:24]   = 8'd1;
        end
        default: begin
          notice_flit[127:124] = FLIT_ERROR;
          notice_flit[31:24]   = 8'd2;
        end
      endcase
    end
  end

  // ============================================================
  // Deliveries held until their END is sent
  // ============================================================

  // Skipped packets wait here too, so that lines are freed in ring order.
  // END counts are modulo 64 and fewer than 32 are ever outstanding, so the
  // sign of the difference tells a new report from one still owed for ENDs
  // written off at a core reset.
  localparam int HELD_DEPTH = 16;

  logic [5:0]   held_lines_q [HELD_DEPTH];
  logic [HELD_DEPTH-1:0] held_end_q;
  logic [3:0]   held_head_q;
  logic [3:0]   held_tail;
  logic [4:0]   held_count_q;
  logic         held_room;
  logic         held_push;
  logic         report_valid;
  logic [5:0]   report_count;
  logic [5:0]   ends_taken_q;
  logic [5:0]   ends_freed_q;
  logic [5:0]   ends_waiting;
  logic         end_confirmed;
  logic         end_taken;
  logic         rewind_pending_q;

  assign report_valid  = sent_end_report[6];
  assign report_count  = sent_end_report[5:0];
  assign held_tail     = held_head_q + held_count_q[3:0];
  assign held_room     = held_count_q != 5'(HELD_DEPTH);
  assign held_push     = rx_head_pop;
  assign end_taken     = state_q == SEND_END && link_taken;
  assign ends_waiting  = report_count - ends_freed_q;
  assign end_confirmed = report_valid && ends_waiting != 6'd0 && !ends_waiting[5];
  assign rx_free_pop   = held_count_q != 5'd0 && (!held_end_q[held_head_q] || end_confirmed);
  assign rx_free_lines = held_lines_q[held_head_q];

  // A link reset empties the bridge's FIFO, but ENDs sent just before it
  // are still on their way here. The head goes back to the oldest held line
  // only once the report is final and nothing more can be freed, and every
  // delivery from there is sent again. The counts then restart from the
  // report. When both resets meet, the bridge's count restarts too, but
  // nothing is held then.
  assign rx_rewind = rewind_pending_q && !link_reset && report_valid && !rx_free_pop;

  always_ff @(posedge clk) begin
    if (link_reset)
      rewind_pending_q <= 1'b1;
    else if (rx_rewind)
      rewind_pending_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset || rx_rewind) begin
      held_head_q  <= '0;
      held_count_q <= '0;
    end else begin
      if (rx_free_pop)
        held_head_q <= held_head_q + 4'd1;
      held_count_q <= held_count_q + {4'd0, held_push} - {4'd0, rx_free_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (held_push) begin
      held_lines_q[held_tail] <= rx_head_lines;
      held_end_q[held_tail]   <= state_q == SEND_END;
    end
  end

  // A core reset writes off every END taken before it. The count of ENDs
  // taken is kept, so the reset's copy that asserts at an edge selects here.
  always_ff @(posedge clk) begin
    if (rx_rewind) begin
      ends_taken_q <= report_count;
      ends_freed_q <= report_count;
    end else if (reset_late) begin
      ends_freed_q <= ends_taken_q;
    end else begin
      if (end_taken)
        ends_taken_q <= ends_taken_q + 6'd1;
      if (rx_free_pop && held_end_q[held_head_q])
        ends_freed_q <= ends_freed_q + 6'd1;
    end
  end

  // ============================================================
  // Outstanding READs, in request order
  // ============================================================

  logic [6:0]   table_write_q;
  logic [6:0]   table_read_q;
  logic [7:0]   table_count_q;
  logic         table_fetch;
  logic         table_fetching_q;
  logic         head_valid_q;
  logic [63:0]  head_q;
  logic [63:0]  table_read_data;
  logic [63:0]  table_write_data;
  logic         table_pop;

  logic [7:0]   head_qpn;
  logic [23:0]  head_psn;
  logic [23:0]  head_count;
  logic [23:0]  match_offset;
  logic         head_drop;

  logic [7:0]   entry_qpn_q [READ_TABLE];
  logic [READ_TABLE-1:0] entry_cancelled_q;
  logic         head_cancelled_q;
  logic         cancel_q;
  logic [7:0]   cancel_qpn_q;
  logic [7:0]   fetch_qpn;
  logic         head_cancel;

  assign table_write_data = {7'd0, read_entry_duplicate, read_entry_count, read_entry_psn,
                             read_entry_qpn};
  assign head_qpn         = head_q[7:0];
  assign head_psn         = head_q[31:8];
  assign head_count       = head_q[55:32];

  // An entry decided in the loop is written a cycle later and counted the
  // cycle after, so the one on its way is counted here
  assign read_room   = {1'b0, table_count_q} + {8'd0, read_entry_valid} < 9'(READ_TABLE);
  assign table_fetch = !read_entry_valid && !head_valid_q && !table_fetching_q &&
                       table_count_q != 8'd0;

  tsa_ram_128x64 u_reads (
    .clk        (clk),
    .enable     (read_entry_valid || table_fetch),
    .write      (read_entry_valid),
    .address    (read_entry_valid ? table_write_q : table_read_q),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // A cancelled head leaves without a response, and the match waits for
  // the next entry meanwhile
  assign match_offset    = match_psn - head_psn;
  assign match_ready     = (head_valid_q && !head_cancelled_q) ||
                           (table_count_q == 8'd0 && !table_fetching_q);
  assign match_hit       = head_valid_q && !head_cancelled_q && head_qpn == match_qpn &&
                           match_offset < head_count;
  assign match_last      = match_offset == head_count - 24'd1;
  assign head_drop       = head_valid_q && head_cancelled_q;
  assign table_pop       = head_drop || (match_valid && match_hit && match_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write_q    <= '0;
      table_read_q     <= '0;
      table_count_q    <= '0;
      table_fetching_q <= 1'b0;
      head_valid_q     <= 1'b0;
    end else begin
      if (read_entry_valid)
        table_write_q <= table_write_q + 7'd1;
      if (table_pop)
        table_read_q <= table_read_q + 7'd1;
      table_count_q    <= table_count_q + {7'd0, read_entry_valid} - {7'd0, table_pop};
      table_fetching_q <= table_fetch;
      if (table_pop)
        head_valid_q <= 1'b0;
      else if (table_fetching_q)
        head_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (table_fetching_q)
      head_q <= table_read_data;
  end

  // ============================================================
  // READs cancelled by a set-up, tear-down or ERROR
  // ============================================================

  // A cancel arrives with its QPN on read_entry_qpn and is registered here
  // once more, because its QPN fans out to every entry. An entry written
  // in the cycle of a cancel belongs to a READ taken after it, so the write
  // wins. Marks left on free entries are cleared when the entry is written.
  always_ff @(posedge clk) begin
    if (reset)
      cancel_q <= 1'b0;
    else
      cancel_q <= read_cancel;
    cancel_qpn_q <= read_entry_qpn;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < READ_TABLE; i++)
      if (read_entry_valid && table_write_q == 7'(i)) begin
        entry_qpn_q[i]       <= read_entry_qpn;
        entry_cancelled_q[i] <= 1'b0;
      end else if (cancel_q && entry_qpn_q[i] == cancel_qpn_q) begin
        entry_cancelled_q[i] <= 1'b1;
      end
  end

  // The head's mark is kept in its own flop, to keep the table mux off
  // match_ready. A cancel in the cycle of the fetch is caught from the
  // macro's read data.
  assign fetch_qpn   = table_fetching_q ? table_read_data[7:0] : head_qpn;
  assign head_cancel = cancel_q && fetch_qpn == cancel_qpn_q;

  always_ff @(posedge clk) begin
    if (table_fetching_q)
      head_cancelled_q <= entry_cancelled_q[table_read_q] || head_cancel;
    else if (head_cancel)
      head_cancelled_q <= 1'b1;
  end

  // ============================================================
  // Counters
  // ============================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      events <= '0;
    end else begin
      events                   <= '0;
      events[COUNT_RX_DROPPED] <= match_valid && match_ready && !match_hit;
    end
  end

  // ============================================================
  // Checks
  // ============================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(notice_push && notice_count_q == 3'(NOTICE_DEPTH) && !notice_pop))
        else $error("notice queue overflow");
      assert (!(read_entry_valid && table_count_q == 8'(READ_TABLE)))
        else $error("outstanding-read table overflow");
      assert (rewind_pending_q || !end_confirmed || held_count_q != 5'd0)
        else $error("END reported sent with no delivery held");
      assert (!(read_cancel && read_entry_valid))
        else $error("READ cancel in the cycle of a table write");
      assert (!head_valid_q || head_cancelled_q == entry_cancelled_q[table_read_q])
        else $error("cancel mark of the head differs from its entry");
    end
  end

  logic unused_record;
  assign unused_record = ^{head_q[63:56], record_deliver_q, rx_read_data[255:59]};

endmodule

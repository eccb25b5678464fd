// ==============================================================
// tsa_emu_bridge.sv   emulator link FIFOs, credits and gearboxes
// ==============================================================

module tsa_emu_bridge
  import tsa_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         core_reset_late,
  input  logic         link_reset_core,
  input  logic         link_reset_core_late,
  input  logic         clk_link,
  input  logic         link_reset,
  input  logic         link_reset_late,

  // Core side. A word with two flits carries data flits of one packet.
  input  logic         to_link_valid,
  output logic         to_link_ready,
  input  logic [255:0] to_link_data,
  input  logic         to_link_two,
  // Message ends are found from LENGTH, so the end mark is not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic         to_link_end,
  // verilator lint_on UNUSEDSIGNAL
  output logic         from_link_valid,
  input  logic         from_link_ready,
  output logic [255:0] from_link_data,
  output logic         from_link_two,
  output logic [1:0]   from_link_kind,
  output logic [2:0]   from_link_pages,
  output logic         link_resume,
  output logic [7:0]   link_resume_epoch,
  output logic [6:0]   sent_end_report,

  // Emulator side
  input  logic [127:0] emu_rx_data,
  input  logic         emu_rx_valid,
  output logic         emu_rx_credit,
  output logic [127:0] emu_tx_data,
  output logic         emu_tx_valid,
  input  logic         emu_tx_credit
);

  localparam int FIFO_DEPTH = 64;

  // Position in the flit stream
  localparam logic [1:0] AT_CONTROL = 2'd0;
  localparam logic [1:0] AT_DATA    = 2'd1;
  localparam logic [1:0] AT_END     = 2'd2;

  // Settling of a reader after a link reset
  localparam logic [1:0] READER_WAIT_WRITER = 2'd0;
  localparam logic [1:0] READER_WAIT_ACK    = 2'd1;
  localparam logic [1:0] READER_RUN         = 2'd2;

  localparam logic [127:0] ABORT_FLIT    = {FLIT_END, 123'd0, 1'b1};
  localparam logic [127:0] ANNOUNCE_FLIT = {FLIT_ERROR, 92'd0, 8'd3, 24'd0};

  // Pointers carry two bits above the FIFO address, so that a reader up to
  // 64 flits behind a rollback point is told from one up to 191 beyond it
  typedef logic [7:0] pointer_t;

  typedef struct packed {
    logic [1:0]  position;
    logic [12:0] remaining;
  } stream_t;

  function automatic pointer_t gray_to_binary(input pointer_t gray);
    pointer_t binary;
    binary[7] = gray[7];
    for (int index = 6; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  function automatic pointer_t binary_to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [5:0] count_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int index = 4; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  // Transmit pages of a PACKET flit, as the staging writer takes them
  function automatic logic [2:0] packet_pages(input logic [15:0] length);
    if (length > 16'd1280) begin
      return 3'(PACKET_PAGES);
    end else if (length == 16'd0) begin
      return 3'd1;
    end else begin
      return 3'((length[10:0] - 11'd1) >> 8) + 3'd1;
    end
  endfunction

  // Data flits that follow a PACKET flit, ceil(LENGTH / 16)
  function automatic logic [12:0] data_flits(input logic [15:0] length);
    return {1'b0, length[15:4]} + {12'd0, length[3:0] != 4'd0};
  endfunction

  function automatic stream_t stream_step(input stream_t state, input logic [3:0] kind,
                                          input logic [15:0] length);
    stream_t next;
    next = state;
    case (state.position)
      AT_CONTROL: begin
        if (kind == FLIT_PACKET) begin
          next.remaining = data_flits(length);
          next.position  = next.remaining == 13'd0 ? AT_END : AT_DATA;
        end
      end
      AT_DATA: begin
        next.remaining = state.remaining - 13'd1;
        if (state.remaining == 13'd1) begin
          next.position = AT_END;
        end
      end
      default: begin
        next.position = AT_CONTROL;
      end
    endcase
    return next;
  endfunction

  // A reader pointer at most `slack` flits behind a rollback point is
  // behind it, any other is beyond it
  function automatic logic behind(input pointer_t pointer, input pointer_t rollback,
                                  input pointer_t slack);
    return pointer_t'(rollback - pointer) <= slack;
  endfunction

  // Space seen by a writer while its reader settles after a link reset. The
  // reader ends at its own pointer or at the rollback point, whichever is
  // behind, and the first samples of its pointer may lag by one flit.
  function automatic pointer_t settled_reader(input logic free, input logic flush,
                                              input pointer_t reader, input pointer_t rollback);
    if (free) begin
      return reader;
    end else if (flush || !behind(reader, rollback, pointer_t'(FIFO_DEPTH + 1))) begin
      return rollback;
    end else begin
      return reader;
    end
  endfunction

  // ============================================================
  // Receive FIFO, emulator side (clk_link)
  // ============================================================

  logic         rx_port_valid;
  logic [127:0] rx_port_data;
  pointer_t     rx_write_pointer;
  pointer_t     rx_write_gray;
  pointer_t     rx_boundary;
  stream_t      rx_write_stream;
  pointer_t     rx_rollback;
  logic         rx_flush;
  logic         rx_reader_free;
  logic         rx_writer_busy_q;
  logic         rx_writer_busy;
  logic         rx_writer_ack;
  pointer_t     rx_credits_sent;

  pointer_t     rx_pop_gray;
  pointer_t     rx_pop_gray_link;
  pointer_t     rx_pop_pointer_link;
  logic         rx_reader_ready;
  logic         rx_reader_ready_link;
  logic         core_reset_link;
  logic         rx_flush_now;
  pointer_t     rx_space_base;
  pointer_t     rx_fill;
  logic         rx_full;
  logic         rx_write;
  pointer_t     rx_write_next;
  stream_t      rx_write_stream_next;
  pointer_t     rx_boundary_next;
  pointer_t     rx_credit_room;
  logic         rx_credit_owed;

  // Port registers
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      rx_port_valid <= 1'b0;
    end else begin
      rx_port_valid <= emu_rx_valid;
    end
  end

  always_ff @(posedge clk_link) begin
    if (emu_rx_valid) begin
      rx_port_data <= emu_rx_data;
    end
  end

  // Reader state seen from the link
  tsa_sync #(
    .WIDTH (8)
  ) u_rx_pop_sync (
    .clock    (clk_link),
    .data_in  (rx_pop_gray),
    .data_out (rx_pop_gray_link)
  );

  tsa_sync #(
    .WIDTH (2)
  ) u_rx_reader_sync (
    .clock    (clk_link),
    .data_in  ({rx_reader_ready, core_reset}),
    .data_out ({rx_reader_ready_link, core_reset_link})
  );

  assign rx_pop_pointer_link = gray_to_binary(rx_pop_gray_link);
  assign rx_space_base       = settled_reader(rx_reader_free, rx_flush, rx_pop_pointer_link, rx_rollback);
  assign rx_fill             = rx_write_pointer - rx_space_base;
  assign rx_full             = rx_fill >= pointer_t'(FIFO_DEPTH);

  // A flit beyond the credits given is dropped rather than overwrite the
  // FIFO. The flit taken at the edge before a link reset is still written,
  // because the emulator has counted it as sent.
  assign rx_write             = rx_port_valid && !rx_full;
  assign rx_write_next        = rx_write_pointer + pointer_t'(rx_write);
  assign rx_write_stream_next = rx_write ? stream_step(rx_write_stream, rx_port_data[127:124], rx_port_data[39:24])
                                        : rx_write_stream;
  assign rx_boundary_next     = rx_write && rx_write_stream_next.position == AT_CONTROL
                              ? rx_write_next : rx_boundary;

  // Both resets together empty the FIFO, which is how it starts at power-up
  assign rx_flush_now = link_reset_late && core_reset_link;

  // Write pointer and message boundary. A link reset rolls the pointer back
  // to the last boundary. The rollback point given to the reader changes only
  // once the reader has settled from the reset before. The port register
  // stops taking flits at the reset itself, and the writer rolls back two
  // edges later, when at most the flit taken at the edge of the reset has
  // been written.
  always_ff @(posedge clk_link) begin
    if (rx_flush_now) begin
      rx_write_pointer <= '0;
      rx_write_gray    <= '0;
      rx_boundary      <= '0;
      rx_write_stream  <= '0;
      rx_rollback      <= '0;
      rx_flush         <= 1'b1;
    end else if (link_reset_late) begin
      rx_write_pointer <= rx_boundary_next;
      rx_write_gray    <= binary_to_gray(rx_boundary_next);
      rx_boundary      <= rx_boundary_next;
      rx_write_stream  <= '0;
      if (rx_reader_free) begin
        rx_rollback <= rx_boundary_next;
        rx_flush    <= 1'b0;
      end
    end else begin
      rx_write_pointer <= rx_write_next;
      rx_write_gray    <= binary_to_gray(rx_write_next);
      rx_boundary      <= rx_boundary_next;
      rx_write_stream  <= rx_write_stream_next;
    end
  end

  // Handshake with the reader
  always_ff @(posedge clk_link) begin
    rx_writer_busy_q <= link_reset_late;
    if (link_reset_late) begin
      rx_reader_free <= 1'b0;
    end else if (rx_reader_ready_link) begin
      rx_reader_free <= 1'b1;
    end
  end

  // Both are gated by the reset itself, so that they drop at once when the
  // reset comes, whatever the clocks do. They only cross to the reader.
  assign rx_writer_busy = link_reset || link_reset_late || rx_writer_busy_q;
  assign rx_writer_ack  = rx_reader_free && !link_reset;

  // Credits: one for every free entry, one a cycle
  assign rx_credit_room = rx_space_base + pointer_t'(FIFO_DEPTH) - rx_credits_sent;
  assign rx_credit_owed = !rx_credit_room[7] && rx_credit_room != '0;

  always_ff @(posedge clk_link) begin
    if (rx_flush_now) begin
      rx_credits_sent <= '0;
      emu_rx_credit   <= 1'b0;
    end else if (link_reset) begin
      rx_credits_sent <= rx_boundary_next;
      emu_rx_credit   <= 1'b0;
    end else begin
      emu_rx_credit <= rx_credit_owed;
      if (rx_credit_owed) begin
        rx_credits_sent <= rx_credits_sent + 8'd1;
      end
    end
  end

  // ============================================================
  // Receive FIFO macros
  // ============================================================

  logic         rx_read;
  pointer_t     rx_read_pointer;
  logic [127:0] rx_macro_data;

  tsa_regfile_64x64 u_rx_low (
    .write_clk     (clk_link),
    .write         (rx_write),
    .write_address (rx_write_pointer[5:0]),
    .write_data    (rx_port_data[63:0]),
    .read_clk      (clk_core),
    .read          (rx_read),
    .read_address  (rx_read_pointer[5:0]),
    .read_data     (rx_macro_data[63:0])
  );

  tsa_regfile_64x64 u_rx_high (
    .write_clk     (clk_link),
    .write         (rx_write),
    .write_address (rx_write_pointer[5:0]),
    .write_data    (rx_port_data[127:64]),
    .read_clk      (clk_core),
    .read          (rx_read),
    .read_address  (rx_read_pointer[5:0]),
    .read_data     (rx_macro_data[127:64])
  );

  // ============================================================
  // Receive FIFO, core side (clk_core)
  // ============================================================

  pointer_t     rx_write_gray_core;
  pointer_t     rx_write_pointer_core;
  pointer_t     rx_fill_core;
  logic         rx_writer_busy_core;
  logic         rx_writer_ack_core;
  pointer_t     rx_pop_pointer;
  logic [1:0]   rx_reader_state;
  logic         rx_reader_ready_q;
  logic         rx_reader_run;
  logic         rx_reader_decide;
  logic         rx_rewind;
  logic         rx_reader_rewind;
  logic         rx_empty;
  logic         rx_read_issued;
  logic [127:0] rx_queue_data [2];
  logic [1:0]   rx_queue_count;
  logic         rx_queue_head;
  logic         rx_queue_tail;
  logic [2:0]   rx_queue_claimed;
  logic         rx_pop;
  logic [127:0] rx_flit;
  logic [3:0]   rx_flit_type;
  logic         rx_flit_message;

  tsa_sync #(
    .WIDTH (8)
  ) u_rx_write_sync (
    .clock    (clk_core),
    .data_in  (rx_write_gray),
    .data_out (rx_write_gray_core)
  );

  tsa_sync #(
    .WIDTH (2)
  ) u_rx_writer_sync (
    .clock    (clk_core),
    .data_in  ({rx_writer_busy, rx_writer_ack}),
    .data_out ({rx_writer_busy_core, rx_writer_ack_core})
  );

  // A writer that has rolled back behind the reader leaves nothing to read
  assign rx_write_pointer_core = gray_to_binary(rx_write_gray_core);
  assign rx_fill_core          = rx_write_pointer_core - rx_read_pointer;
  assign rx_empty              = rx_fill_core == '0 || rx_fill_core > pointer_t'(FIFO_DEPTH);

  // After a link reset the reader waits until the writer has rolled back.
  // It then drops the message that it was reading if that message was cut,
  // raises ready one cycle after its pointer has moved, and reads again
  // once the writer has seen it. The rollback point and the flush mark are
  // stable from the writer's reset on and are sampled here directly. The
  // reader's state follows the copy of the reset that asserts at an edge,
  // and only ready, which crosses to the writer, drops at the reset itself.
  assign rx_reader_decide = rx_reader_state == READER_WAIT_WRITER && !link_reset_core_late
                         && !rx_writer_busy_core;
  assign rx_rewind        = rx_flush || !behind(rx_pop_pointer, rx_rollback, pointer_t'(FIFO_DEPTH));
  assign rx_reader_rewind = rx_reader_decide && rx_rewind;
  assign rx_reader_run    = rx_reader_state == READER_RUN && !link_reset_core_late;
  assign rx_reader_ready  = rx_reader_ready_q && !link_reset_core;

  always_ff @(posedge clk_core) begin
    if (link_reset_core_late) begin
      rx_reader_state   <= READER_WAIT_WRITER;
      rx_reader_ready_q <= 1'b0;
    end else begin
      rx_reader_ready_q <= rx_reader_state != READER_WAIT_WRITER;
      case (rx_reader_state)
        READER_WAIT_WRITER: begin
          if (!rx_writer_busy_core) begin
            rx_reader_state <= READER_WAIT_ACK;
          end
        end
        READER_WAIT_ACK: begin
          if (rx_writer_ack_core) begin
            rx_reader_state <= READER_RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // A read is issued only when the queue has room for it, counting the
  // flit still inside the macro
  assign rx_queue_claimed = {1'b0, rx_queue_count} + {2'b0, rx_read_issued};
  assign rx_read          = rx_reader_run && !rx_empty && rx_queue_claimed < 3'd2;

  // The pop pointer frees entries and survives the link reset. The read
  // pointer runs ahead of it by the queue, which the reset empties.
  always_ff @(posedge clk_core) begin
    if (link_reset_core_late) begin
      rx_read_pointer <= rx_pop_pointer;
      rx_read_issued  <= 1'b0;
    end else if (rx_reader_rewind) begin
      rx_read_pointer <= rx_rollback;
      rx_pop_pointer  <= rx_rollback;
      rx_pop_gray     <= binary_to_gray(rx_rollback);
    end else begin
      rx_read_issued <= rx_read;
      if (rx_read) begin
        rx_read_pointer <= rx_read_pointer + 8'd1;
      end
      if (rx_pop) begin
        rx_pop_pointer <= rx_pop_pointer + 8'd1;
        rx_pop_gray    <= binary_to_gray(rx_pop_pointer + 8'd1);
      end
    end
  end

  // Two-flit queue, loaded straight from the macro outputs
  always_ff @(posedge clk_core) begin
    if (link_reset_core_late) begin
      rx_queue_count <= '0;
      rx_queue_head  <= 1'b0;
      rx_queue_tail  <= 1'b0;
    end else begin
      rx_queue_count <= rx_queue_count + {1'b0, rx_read_issued} - {1'b0, rx_pop};
      if (rx_read_issued) begin
        rx_queue_tail <= !rx_queue_tail;
      end
      if (rx_pop) begin
        rx_queue_head <= !rx_queue_head;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rx_read_issued) begin
      rx_queue_data[rx_queue_tail] <= rx_macro_data;
    end
  end

  assign rx_flit         = rx_queue_data[rx_queue_head];
  assign rx_flit_type    = rx_flit[127:124];
  assign rx_flit_message = rx_flit_type == FLIT_PACKET
                        || rx_flit_type == FLIT_COMPLETION
                        || rx_flit_type == FLIT_QP_SETUP;

  // ============================================================
  // Receive parser and packing
  // ============================================================

  stream_t     rx_read_stream;
  logic        rx_discard;
  logic        rx_dropping;
  logic        rx_deliver;
  logic        rx_out_free;
  logic        rx_out_valid;
  logic        rx_partial;
  logic        rx_delivering;
  logic        rx_abort_pending;
  logic        rx_send_abort;
  logic [1:0]  rx_position;
  logic [12:0] rx_remaining;

  assign rx_position  = rx_read_stream.position;
  assign rx_remaining = rx_read_stream.remaining;

  // While the core is in reset, and after it up to the next message,
  // flits are read and dropped so that their credits return
  assign rx_dropping   = core_reset_late || (rx_discard && rx_position != AT_CONTROL);
  assign rx_out_free   = !rx_out_valid || from_link_ready;
  assign rx_send_abort = rx_abort_pending && rx_out_free;

  always_comb begin
    rx_pop     = 1'b0;
    rx_deliver = 1'b0;
    if (rx_reader_run && rx_queue_count != 2'd0) begin
      if (rx_dropping) begin
        rx_pop = 1'b1;
      end else begin
        case (rx_position)
          AT_CONTROL: begin
            rx_deliver = rx_flit_message;
            rx_pop     = !rx_flit_message || (rx_out_free && !rx_abort_pending);
          end
          AT_DATA: begin
            rx_deliver = 1'b1;
            rx_pop     = rx_partial || (rx_out_free && !rx_abort_pending);
          end
          default: begin
            rx_deliver = 1'b1;
            rx_pop     = rx_out_free && !rx_abort_pending;
          end
        endcase
      end
    end
  end

  // Stream position, kept through either reset alone
  always_ff @(posedge clk_core) begin
    if (rx_reader_rewind) begin
      rx_read_stream <= '0;
    end else if (rx_pop) begin
      rx_read_stream <= stream_step(rx_read_stream, rx_flit[127:124], rx_flit[39:24]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_late) begin
      rx_discard <= 1'b1;
    end else if (rx_pop && rx_position == AT_CONTROL) begin
      rx_discard <= 1'b0;
    end
  end

  // Output word
  always_ff @(posedge clk_core) begin
    if (core_reset_late) begin
      rx_out_valid     <= 1'b0;
      rx_partial       <= 1'b0;
      rx_delivering    <= 1'b0;
      rx_abort_pending <= 1'b0;
    end else begin
      if (rx_out_valid && from_link_ready) begin
        rx_out_valid <= 1'b0;
      end

      // A packet whose rest the link reset removed is closed with an
      // aborted END
      if (rx_reader_rewind) begin
        rx_partial <= 1'b0;
        if (rx_delivering) begin
          rx_abort_pending <= 1'b1;
        end
      end

      if (rx_send_abort) begin
        rx_out_valid     <= 1'b1;
        from_link_kind   <= LINK_END;
        from_link_two    <= 1'b0;
        rx_abort_pending <= 1'b0;
        rx_delivering    <= 1'b0;
      end else if (rx_pop && rx_deliver) begin
        case (rx_position)
          AT_CONTROL: begin
            rx_out_valid   <= 1'b1;
            from_link_kind <= LINK_CONTROL;
            from_link_two  <= 1'b0;
            rx_delivering  <= rx_flit_type == FLIT_PACKET;
          end
          AT_DATA: begin
            if (rx_partial) begin
              rx_out_valid  <= 1'b1;
              from_link_two <= 1'b1;
              rx_partial    <= 1'b0;
            end else begin
              from_link_kind <= LINK_DATA;
              from_link_two  <= 1'b0;
              if (rx_remaining == 13'd1) begin
                rx_out_valid <= 1'b1;
              end else begin
                rx_partial <= 1'b1;
              end
            end
          end
          default: begin
            rx_out_valid   <= 1'b1;
            from_link_kind <= LINK_END;
            from_link_two  <= 1'b0;
            rx_delivering  <= 1'b0;
          end
        endcase
      end
    end
  end

  assign from_link_valid = rx_out_valid && !core_reset_late;

  // Word data, no reset
  always_ff @(posedge clk_core) begin
    if (rx_send_abort) begin
      from_link_data[127:0] <= ABORT_FLIT;
    end else if (rx_pop && rx_deliver && !(rx_position == AT_DATA && rx_partial)) begin
      from_link_data[127:0] <= rx_flit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rx_pop && rx_position == AT_DATA && rx_partial) begin
      from_link_data[255:128] <= rx_flit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rx_pop && rx_deliver && rx_position == AT_CONTROL) begin
      from_link_pages <= packet_pages(rx_flit[39:24]);
    end
  end

  // ============================================================
  // Transmit FIFO, core side (clk_core)
  // ============================================================

  logic         hold_valid;
  logic [255:0] hold_data;
  logic         hold_two;
  logic         hold_high;
  logic [127:0] hold_flit;
  logic         hold_last;
  logic         hold_write;
  logic         hold_taken;
  logic         to_link_accept;

  stream_t      tx_write_stream;
  stream_t      tx_write_stream_next;
  pointer_t     tx_write_pointer;
  pointer_t     tx_write_gray;
  pointer_t     tx_write_next;
  logic         tx_flush_now;
  logic         tx_reader_free;
  logic         tx_reader_settled;
  logic [1:0]   tx_writer_busy_q;
  logic         tx_writer_busy;
  logic         tx_writer_ack;
  logic         tx_announce;
  logic [1:0]   tx_announce_written;
  logic [1:0]   tx_announce_sent_core;
  logic         tx_announce_lost;

  pointer_t     tx_commit_gray;
  pointer_t     tx_commit_gray_core;
  pointer_t     tx_commit_pointer_core;
  logic [5:0]   tx_end_gray;
  logic [5:0]   tx_end_gray_core;
  logic [1:0]   tx_announce_gray;
  logic [1:0]   tx_announce_gray_core;
  logic         tx_reader_ready;
  logic         tx_reader_ready_core;
  pointer_t     tx_fill;
  logic         tx_full;
  logic         tx_write_open;
  logic         tx_pad_write;
  logic         tx_announce_write;
  logic         tx_write;
  logic [127:0] tx_write_flit;

  tsa_sync #(
    .WIDTH (8)
  ) u_tx_commit_sync (
    .clock    (clk_core),
    .data_in  (tx_commit_gray),
    .data_out (tx_commit_gray_core)
  );

  tsa_sync #(
    .WIDTH (1)
  ) u_tx_reader_sync (
    .clock    (clk_core),
    .data_in  (tx_reader_ready),
    .data_out (tx_reader_ready_core)
  );

  // Counts of delivery END flits and reset announcements sent on the link
  tsa_sync #(
    .WIDTH (8)
  ) u_tx_sent_sync (
    .clock    (clk_core),
    .data_in  ({tx_end_gray, tx_announce_gray}),
    .data_out ({tx_end_gray_core, tx_announce_gray_core})
  );

  assign tx_commit_pointer_core = gray_to_binary(tx_commit_gray_core);
  assign tx_announce_sent_core  = {tx_announce_gray_core[1], ^tx_announce_gray_core};
  assign tx_fill                = tx_write_pointer - tx_commit_pointer_core;
  assign tx_full                = tx_fill >= pointer_t'(FIFO_DEPTH);

  // The count is final once the reader has settled after a link reset,
  // because nothing is sent from the reset until the writer answers
  assign sent_end_report = {tx_reader_free, count_to_binary(tx_end_gray_core)};

  // Words taken from the engine are written out even through a core reset.
  // A link reset empties the FIFO and drops the word held here, and the
  // engine sends every delivery not yet reported again.
  assign hold_flit  = hold_high ? hold_data[255:128] : hold_data[127:0];
  assign hold_last  = hold_high || !hold_two;

  assign tx_write_open = !link_reset_core_late && tx_reader_free && !tx_full;
  assign hold_write    = hold_valid && tx_write_open;
  assign hold_taken    = hold_write && hold_last;

  // After a core reset the delivery that it cut is padded with zero flits
  // to its LENGTH and closed with an aborted END, then the reset is
  // announced. Nothing is taken from the engine before the announcement.
  assign tx_pad_write      = tx_announce && !hold_valid && tx_write_stream.position != AT_CONTROL
                          && tx_write_open;
  assign tx_announce_write = tx_announce && !core_reset_late && !hold_valid
                          && tx_write_stream.position == AT_CONTROL && tx_write_open;

  assign to_link_ready  = !core_reset_late && !link_reset_core_late && tx_reader_free && !tx_announce
                       && (!hold_valid || hold_taken);
  assign to_link_accept = to_link_valid && to_link_ready;

  always_comb begin
    if (hold_write) begin
      tx_write_flit = hold_flit;
    end else if (tx_pad_write) begin
      tx_write_flit = tx_write_stream.position == AT_DATA ? 128'd0 : ABORT_FLIT;
    end else begin
      tx_write_flit = ANNOUNCE_FLIT;
    end
  end

  assign tx_write             = hold_write || tx_pad_write || tx_announce_write;
  assign tx_write_next        = tx_write_pointer + pointer_t'(tx_write);
  assign tx_write_stream_next = tx_write ? stream_step(tx_write_stream, tx_write_flit[127:124], tx_write_flit[39:24])
                                        : tx_write_stream;

  assign tx_flush_now = link_reset_core_late && core_reset_late;

  // Words from the engine
  always_ff @(posedge clk_core) begin
    if (link_reset_core_late) begin
      hold_valid <= 1'b0;
      hold_high  <= 1'b0;
    end else if (to_link_accept) begin
      hold_valid <= 1'b1;
      hold_high  <= 1'b0;
    end else if (hold_taken) begin
      hold_valid <= 1'b0;
      hold_high  <= 1'b0;
    end else if (hold_write) begin
      hold_high <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (to_link_accept) begin
      hold_data <= to_link_data;
      hold_two  <= to_link_two;
    end
  end

  // An announcement that a link reset flushed before it was sent is
  // written again once the reader has settled. The sent count is final
  // then, because nothing is sent from the reset until the writer answers.
  assign tx_reader_settled = !tx_reader_free && tx_reader_ready_core && !link_reset_core_late;
  assign tx_announce_lost  = tx_reader_settled && tx_announce_written != tx_announce_sent_core;

  always_ff @(posedge clk_core) begin
    if (core_reset_late || tx_announce_lost) begin
      tx_announce <= 1'b1;
    end else if (tx_announce_write) begin
      tx_announce <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (tx_flush_now) begin
      tx_announce_written <= '0;
    end else if (tx_reader_settled) begin
      tx_announce_written <= tx_announce_sent_core;
    end else if (tx_announce_write) begin
      tx_announce_written <= tx_announce_written + 2'd1;
    end
  end

  // ============================================================
  // RESUME flits from the emulator
  // ============================================================

  // A RESUME carries the emulator's epoch in bits 7:0. One read while the
  // core is in reset is dropped with every other flit.
  logic         resume_read;

  assign resume_read = rx_pop && rx_position == AT_CONTROL && rx_flit_type == FLIT_RESUME;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      link_resume <= 1'b0;
    end else begin
      link_resume <= resume_read;
    end
  end

  always_ff @(posedge clk_core) begin
    if (resume_read) begin
      link_resume_epoch <= rx_flit[7:0];
    end
  end

  // Write pointer. The FIFO is emptied by the reader, which takes up this
  // pointer once the writer has stopped. The stream starts again at a
  // message, since the engine sends its delivery again from the PACKET.
  always_ff @(posedge clk_core) begin
    if (tx_flush_now) begin
      tx_write_pointer <= '0;
      tx_write_gray    <= '0;
      tx_write_stream  <= '0;
    end else if (link_reset_core_late) begin
      tx_write_stream <= '0;
    end else begin
      tx_write_pointer <= tx_write_next;
      tx_write_gray    <= binary_to_gray(tx_write_next);
      tx_write_stream  <= tx_write_stream_next;
    end
  end

  // Handshake with the reader. Busy stays up two cycles after the reset, so
  // that the write pointer has settled at the reader before busy drops there.
  // Busy rises at the reset itself, also while clk_core is stopped, so the
  // reader never takes up the pointer while the writer may still write.
  always_ff @(posedge clk_core) begin
    tx_writer_busy_q <= {tx_writer_busy_q[0], link_reset_core_late};
    if (link_reset_core_late) begin
      tx_reader_free <= 1'b0;
    end else if (tx_reader_ready_core) begin
      tx_reader_free <= 1'b1;
    end
  end

  assign tx_writer_busy = link_reset_core || link_reset_core_late || tx_writer_busy_q != 2'd0;
  assign tx_writer_ack  = tx_reader_free && !link_reset_core;

  // ============================================================
  // Transmit FIFO macros
  // ============================================================

  logic         tx_read;
  pointer_t     tx_read_pointer;
  logic [127:0] tx_macro_data;

  tsa_regfile_64x64 u_tx_low (
    .write_clk     (clk_core),
    .write         (tx_write),
    .write_address (tx_write_pointer[5:0]),
    .write_data    (tx_write_flit[63:0]),
    .read_clk      (clk_link),
    .read          (tx_read),
    .read_address  (tx_read_pointer[5:0]),
    .read_data     (tx_macro_data[63:0])
  );

  tsa_regfile_64x64 u_tx_high (
    .write_clk     (clk_core),
    .write         (tx_write),
    .write_address (tx_write_pointer[5:0]),
    .write_data    (tx_write_flit[127:64]),
    .read_clk      (clk_link),
    .read          (tx_read),
    .read_address  (tx_read_pointer[5:0]),
    .read_data     (tx_macro_data[127:64])
  );

  // ============================================================
  // Transmit FIFO, emulator side (clk_link)
  // ============================================================

  logic         tx_credit_port;
  logic [6:0]   tx_credits;
  logic         tx_credit_full;
  pointer_t     tx_write_gray_link;
  pointer_t     tx_write_pointer_link;
  logic         tx_writer_busy_link;
  logic         tx_writer_ack_link;
  logic         tx_empty;
  logic [1:0]   tx_reader_state;
  logic         tx_reader_ready_q;
  logic         tx_reader_decide;
  logic         tx_read_issued;
  pointer_t     tx_commit_pointer;
  stream_t      tx_commit_stream;
  logic         tx_sent_end;
  logic         tx_sent_announce;
  logic         tx_sent_end_late;
  logic         tx_sent_announce_late;
  logic [5:0]   tx_end_count;
  logic [5:0]   tx_end_next;
  logic [1:0]   tx_announce_count;
  logic [1:0]   tx_announce_next;

  tsa_sync #(
    .WIDTH (8)
  ) u_tx_write_sync (
    .clock    (clk_link),
    .data_in  (tx_write_gray),
    .data_out (tx_write_gray_link)
  );

  tsa_sync #(
    .WIDTH (2)
  ) u_tx_writer_sync (
    .clock    (clk_link),
    .data_in  ({tx_writer_busy, tx_writer_ack}),
    .data_out ({tx_writer_busy_link, tx_writer_ack_link})
  );

  assign tx_write_pointer_link = gray_to_binary(tx_write_gray_link);
  assign tx_empty              = tx_read_pointer == tx_write_pointer_link;

  // The reader settles as on the receive side. Once the writer has stopped
  // it takes up the write pointer, which empties the FIFO.
  assign tx_reader_decide = tx_reader_state == READER_WAIT_WRITER && !link_reset && !tx_writer_busy_link;
  assign tx_reader_ready  = tx_reader_ready_q && !link_reset;

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      tx_reader_state   <= READER_WAIT_WRITER;
      tx_reader_ready_q <= 1'b0;
    end else begin
      tx_reader_ready_q <= tx_reader_state != READER_WAIT_WRITER;
      case (tx_reader_state)
        READER_WAIT_WRITER: begin
          if (!tx_writer_busy_link) begin
            tx_reader_state <= READER_WAIT_ACK;
          end
        end
        READER_WAIT_ACK: begin
          if (tx_writer_ack_link) begin
            tx_reader_state <= READER_RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign tx_read        = tx_reader_state == READER_RUN && !link_reset && !tx_empty && tx_credits != 7'd0;
  assign tx_credit_full = tx_credits == 7'(FIFO_DEPTH);

  // Credit port register and counter, held at 64 at most
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      tx_credit_port <= 1'b0;
      tx_credits     <= '0;
    end else begin
      tx_credit_port <= emu_tx_credit;
      if (tx_credit_port && !tx_read && !tx_credit_full) begin
        tx_credits <= tx_credits + 7'd1;
      end else if (tx_read && !tx_credit_port) begin
        tx_credits <= tx_credits - 7'd1;
      end
    end
  end

  // A flit counts as sent, and its entry as free, at the edge that takes it
  // from the port. The read pointer runs ahead by the two pipeline stages,
  // which the link reset empties. While the reset lasts the pointers are
  // loaded as the settled reader loads them, so that an edge of the reset's
  // assertion leaves nothing behind in them.
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      tx_read_issued    <= 1'b0;
      emu_tx_valid      <= 1'b0;
      tx_read_pointer   <= tx_write_pointer_link;
      tx_commit_pointer <= tx_write_pointer_link;
      tx_commit_gray    <= binary_to_gray(tx_write_pointer_link);
      tx_commit_stream  <= '0;
    end else begin
      tx_read_issued <= tx_read;
      emu_tx_valid   <= tx_read_issued;
      if (tx_reader_decide) begin
        tx_read_pointer   <= tx_write_pointer_link;
        tx_commit_pointer <= tx_write_pointer_link;
        tx_commit_gray    <= binary_to_gray(tx_write_pointer_link);
        tx_commit_stream  <= '0;
      end else begin
        if (tx_read) begin
          tx_read_pointer <= tx_read_pointer + 8'd1;
        end
        if (emu_tx_valid) begin
          tx_commit_pointer <= tx_commit_pointer + 8'd1;
          tx_commit_gray    <= binary_to_gray(tx_commit_pointer + 8'd1);
          tx_commit_stream  <= stream_step(tx_commit_stream, emu_tx_data[127:124], emu_tx_data[39:24]);
        end
      end
    end
  end

  // Port data register, loaded straight from the macro outputs
  always_ff @(posedge clk_link) begin
    if (tx_read_issued) begin
      emu_tx_data <= tx_macro_data;
    end
  end

  // Sent counts. Delivery ENDs from the engine never have abort set, so the
  // aborted END of a core reset is left out. Both counts run through a link
  // reset, which the core side reads them after, and restart only when both
  // resets meet.
  assign tx_sent_end      = emu_tx_valid && !link_reset && tx_commit_stream.position == AT_END
                         && !emu_tx_data[0];
  assign tx_sent_announce = emu_tx_valid && !link_reset && tx_commit_stream.position == AT_CONTROL
                         && emu_tx_data == ANNOUNCE_FLIT;
  assign tx_end_next      = tx_end_count + 6'd1;
  assign tx_announce_next = tx_announce_count + 2'd1;

  // Whether a flit was sent is decided at the edge that takes it, against
  // the reset itself, and that edge can fall in the reset's setup window.
  // The decision passes two flops before it steps the kept counts.
  tsa_sync #(
    .WIDTH (2)
  ) u_tx_sent_late (
    .clock    (clk_link),
    .data_in  ({tx_sent_end, tx_sent_announce}),
    .data_out ({tx_sent_end_late, tx_sent_announce_late})
  );

  always_ff @(posedge clk_link) begin
    if (link_reset && core_reset_link) begin
      tx_end_count <= '0;
      tx_end_gray  <= '0;
    end else if (tx_sent_end_late) begin
      tx_end_count <= tx_end_next;
      tx_end_gray  <= tx_end_next ^ (tx_end_next >> 1);
    end
  end

  always_ff @(posedge clk_link) begin
    if (link_reset && core_reset_link) begin
      tx_announce_count <= '0;
      tx_announce_gray  <= '0;
    end else if (tx_sent_announce_late) begin
      tx_announce_count <= tx_announce_next;
      tx_announce_gray  <= tx_announce_next ^ (tx_announce_next >> 1);
    end
  end

endmodule

// ==============================================================
// tsa_tx_sched.sv   MAC transmit arbiter with ICRC insertion
// ==============================================================

module tsa_tx_sched
  import tsa_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [255:0] rsp_data,
  input  logic         rsp_first,
  input  logic         rsp_last,
  // A packet ends at its last beat, so only the byte count of the last
  // beat is taken from the lengths
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  rsp_length,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         txq_valid,
  output logic         txq_ready,
  input  logic [255:0] txq_data,
  input  logic         txq_first,
  input  logic         txq_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  txq_length,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         txq_ack_request,
  input  logic [7:0]   txq_qpn,
  input  logic         txq_request,

  // Chain freed: its requests that have not started are dropped
  input  logic         cancel_valid,
  input  logic [7:0]   cancel_qpn,

  // One report per txq packet, in order, a cycle after its first beat
  // was loaded into the MAC register or dropped
  output logic         txq_started,
  output logic         txq_dropped,

  // A started txq packet left: its last beat was taken by the MAC
  output logic         txq_sent,

  output logic [255:0] mac_tx_tdata,
  output logic [31:0]  mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready
);

  localparam int DEPTH = 2;
  localparam int CRC_DEPTH = 4;
  localparam int SLOTS = 4;

  // ============================================================
  // Arbitration at packet boundaries
  // ============================================================

  logic         advance;
  logic         in_packet;
  logic         from_txq;
  logic         prefer_txq;
  logic         prefer_txq_next;
  logic         grant_txq;
  logic         accept;
  logic [255:0] source_data;
  logic         source_first;
  logic         source_last;
  logic [4:0]   source_tail;

  // The source of the next packet is chosen a cycle ahead and the grant
  // is kept in a flop, so that the wide source multiplexer and the ready
  // outputs are steered by flops. With no packet waiting the choice rests
  // on the responses, which keeps the ACK path short.
  logic grant_next;
  logic in_packet_next;
  logic from_txq_next;
  logic choose_txq;
  logic slot_open;

  assign rsp_ready = advance && !grant_txq;
  assign txq_ready = advance && grant_txq;
  assign accept = advance && (grant_txq ? txq_valid : rsp_valid);

  assign source_data = grant_txq ? txq_data : rsp_data;
  assign source_first = grant_txq ? txq_first : rsp_first;
  assign source_last = grant_txq ? txq_last : rsp_last;
  assign source_tail = grant_txq ? txq_length[4:0] : rsp_length[4:0];

  // Round robin at packet boundaries, responses first after a request
  assign prefer_txq_next = (accept && source_last) ? !grant_txq : prefer_txq;
  assign in_packet_next = accept ? !source_last : in_packet;
  assign from_txq_next = accept ? grant_txq : from_txq;
  assign choose_txq = txq_valid && slot_open && (!rsp_valid || prefer_txq_next);
  assign grant_next = in_packet_next ? from_txq_next : choose_txq;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      from_txq <= 1'b0;
      prefer_txq <= 1'b0;
      grant_txq <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      from_txq <= from_txq_next;
      prefer_txq <= prefer_txq_next;
      grant_txq <= grant_next;
    end
  end

  // ============================================================
  // Slots of txq packets inside the scheduler
  // ============================================================

  // A txq packet holds a slot from its first beat taken until its last
  // beat leaves. Every beat carries its slot, so that a packet whose
  // chain is freed before its first beat reaches the MAC register can be
  // dropped whole, wherever its beats are.
  logic [1:0]       slot_write_q;
  logic [1:0]       slot_write_next;
  logic [1:0]       source_slot;
  logic             take_first;
  logic [SLOTS-1:0] slot_busy_q;
  logic [SLOTS-1:0] slot_started_q;
  logic [SLOTS-1:0] slot_void_q;
  logic [SLOTS-1:0] slot_request_q;
  logic [7:0]       slot_qpn_q [SLOTS];
  logic [SLOTS-1:0] slot_cancel;
  logic             new_cancel;
  logic             start_now;
  logic [1:0]       start_slot;
  logic             drop_first;
  logic             free_slot;
  logic [1:0]       free_slot_index;

  assign take_first = accept && grant_txq && source_first;
  assign slot_write_next = slot_write_q + 2'(take_first);
  assign slot_open = !slot_busy_q[slot_write_next];
  assign source_slot = source_first ? slot_write_q : slot_write_q - 2'd1;
  assign new_cancel = cancel_valid && txq_request && txq_qpn == cancel_qpn;

  // A packet that starts in the cycle of the cancel is sent
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_cancel[s] = cancel_valid && slot_busy_q[s] && !slot_started_q[s] &&
                       slot_request_q[s] && slot_qpn_q[s] == cancel_qpn &&
                       !(start_now && start_slot == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write_q <= '0;
      slot_busy_q <= '0;
      slot_started_q <= '0;
      slot_void_q <= '0;
    end else begin
      slot_write_q <= slot_write_next;
      slot_void_q <= slot_void_q | slot_cancel;
      if (start_now) begin
        slot_started_q[start_slot] <= 1'b1;
      end
      if (free_slot) begin
        slot_busy_q[free_slot_index] <= 1'b0;
      end
      if (take_first) begin
        slot_busy_q[slot_write_q] <= 1'b1;
        slot_started_q[slot_write_q] <= 1'b0;
        slot_void_q[slot_write_q] <= new_cancel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      slot_request_q[slot_write_q] <= txq_request;
      slot_qpn_q[slot_write_q] <= txq_qpn;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      txq_started <= 1'b0;
      txq_dropped <= 1'b0;
    end else begin
      txq_started <= start_now;
      txq_dropped <= drop_first;
    end
  end

  // ============================================================
  // AckReq on emulator requests
  // ============================================================

  logic         quick_vlan;
  logic         quick_ipv6;
  logic         packet_vlan;
  logic         packet_ipv6;
  logic         packet_ack_request;
  logic [1:0]   packet_beat;
  logic [4:0]   packet_tail;
  logic [255:0] ack_bits;
  logic [255:0] beat_data;

  // Only the EtherTypes of IPv4, IPv6 and the VLAN tag reach this port,
  // so one bit of byte 12 or 16 tells them apart
  assign quick_vlan = source_data[8 * 12];
  assign quick_ipv6 = quick_vlan ? source_data[8 * 16 + 7] : source_data[8 * 12 + 7];

  always_ff @(posedge clk) begin
    if (accept && source_first) begin
      packet_vlan <= quick_vlan;
      packet_ipv6 <= quick_ipv6;
      packet_ack_request <= grant_txq && txq_ack_request;
      packet_tail <= source_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_beat <= 2'd0;
    end else if (accept) begin
      if (source_first) begin
        packet_beat <= 2'd1;
      end else if (packet_beat != 2'd3) begin
        packet_beat <= packet_beat + 2'd1;
      end
    end
  end

  // The BTH A bit is byte 8 of the BTH: byte 50, 54, 70 or 74 of the frame
  always_comb begin
    ack_bits = '0;
    if (packet_ack_request && !source_first) begin
      case ({packet_vlan, packet_ipv6, packet_beat})
        4'b0001: ack_bits[8 * 18 + 7] = 1'b1;
        4'b1001: ack_bits[8 * 22 + 7] = 1'b1;
        4'b0110: ack_bits[8 * 6 + 7] = 1'b1;
        4'b1110: ack_bits[8 * 10 + 7] = 1'b1;
        default: ack_bits = '0;
      endcase
    end
  end

  assign beat_data = source_data | ack_bits;

  // ============================================================
  // ICRC generation
  // ============================================================

  logic        crc_valid;
  logic [31:0] crc_value;

  tsa_icrc #(
    .GENERATE (1'b1)
  ) u_icrc (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (accept),
    .in_first  (source_first),
    .in_last   (source_last),
    .in_data   (beat_data),
    .in_keep   (32'hFFFF_FFFF),
    .in_tail   (source_first ? source_tail : packet_tail),
    .in_vlan   (source_first ? quick_vlan : packet_vlan),
    .in_ipv6   (source_first ? quick_ipv6 : packet_ipv6),
    .out_valid (crc_valid),
    .out_crc   (crc_value)
  );

  // An ICRC waits here until its last beat reaches the insertion stage.
  // The beat is three delay steps behind, so the ICRC is never late.
  logic [CRC_DEPTH-1:0][31:0] crc_store;
  logic [1:0]                 crc_write;
  logic [1:0]                 crc_read;
  logic [2:0]                 crc_count;
  logic                       crc_take;
  logic [31:0]                crc_head;
  logic                       crc_bypass;

  assign crc_bypass = crc_count == 3'd0;
  assign crc_head = crc_bypass ? crc_value : crc_store[crc_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_write <= '0;
      crc_read <= '0;
      crc_count <= '0;
    end else begin
      if (crc_valid && !(crc_take && crc_bypass)) begin
        crc_write <= crc_write + 2'd1;
      end
      if (crc_take && !crc_bypass) begin
        crc_read <= crc_read + 2'd1;
      end
      crc_count <= crc_count + 3'(crc_valid && !(crc_take && crc_bypass)) -
                   3'(crc_take && !crc_bypass);
    end
  end

  always_ff @(posedge clk) begin
    if (crc_valid && !(crc_take && crc_bypass)) begin
      crc_store[crc_write] <= crc_value;
    end
  end

  // ============================================================
  // Delay stages covering the ICRC latency
  // ============================================================

  logic [2:0]         delay_valid;
  logic [2:0][255:0]  delay_data;
  logic [2:0]         delay_last;
  logic [2:0][4:0]    delay_tail;
  logic [2:0]         delay_first;
  logic [2:0]         delay_txq;
  logic [2:0][1:0]    delay_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
    end else if (advance) begin
      delay_valid <= {delay_valid[1:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      delay_data <= {delay_data[1:0], beat_data};
      delay_last <= {delay_last[1:0], source_last};
      delay_tail <= {delay_tail[1:0], source_first ? source_tail : packet_tail};
      delay_first <= {delay_first[1:0], source_first};
      delay_txq <= {delay_txq[1:0], grant_txq};
      delay_slot <= {delay_slot[1:0], source_slot};
    end
  end

  // ============================================================
  // ICRC insertion
  // ============================================================

  logic         merge_valid;
  logic [255:0] merge_data;
  logic [31:0]  merge_keep;
  logic         merge_last;
  logic [5:0]   message_bytes;
  logic         spill;
  logic         spill_pending;
  logic [31:0]  spill_crc;
  logic [2:0]   spill_bytes;
  logic [4:0]   spill_shift;
  logic         write_valid;
  logic [255:0] write_data;
  logic [31:0]  write_keep;
  logic         write_last;
  logic         spill_txq;
  logic [1:0]   spill_slot;
  logic         write_first;
  logic         write_txq;
  logic [1:0]   write_slot;
  logic         write_void;

  assign merge_valid = advance && delay_valid[2];
  assign crc_take = merge_valid && delay_last[2];
  assign message_bytes = {delay_tail[2] == 5'd0, delay_tail[2]};
  assign spill = delay_last[2] && message_bytes > 6'd28;

  always_comb begin
    merge_data = delay_data[2];
    merge_keep = '1;
    merge_last = 1'b0;
    if (delay_last[2]) begin
      merge_last = !spill;
      for (int j = 0; j < 32; j++) begin
        if (6'(j) >= message_bytes) begin
          merge_keep[j] = 6'(j) < message_bytes + 6'd4;
          merge_data[8 * j +: 8] = 8'h00;
          for (int k = 0; k < 4; k++) begin
            if (6'(j) == message_bytes + 6'(k)) begin
              merge_data[8 * j +: 8] = crc_head[8 * k +: 8];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_pending <= 1'b0;
    end else begin
      spill_pending <= merge_valid && spill;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid && spill) begin
      spill_crc <= crc_head;
      spill_bytes <= 3'(message_bytes - 6'd28);
      spill_shift <= 5'(6'd32 - message_bytes);
      spill_txq <= delay_txq[2];
      spill_slot <= delay_slot[2];
    end
  end

  always_comb begin
    write_valid = merge_valid || spill_pending;
    write_data = merge_data;
    write_keep = merge_keep;
    write_last = merge_last;
    write_first = delay_first[2];
    write_txq = delay_txq[2];
    write_slot = delay_slot[2];
    if (spill_pending) begin
      write_first = 1'b0;
      write_txq = spill_txq;
      write_slot = spill_slot;
      write_data = '0;
      write_keep = '0;
      write_last = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (3'(j) < spill_bytes) begin
          write_keep[j] = 1'b1;
          write_data[8 * j +: 8] = spill_crc[8 * (int'(spill_shift) + j) +: 8];
        end
      end
    end
  end

  assign write_void = write_txq && slot_void_q[write_slot];

  // ============================================================
  // Output queue and MAC port registers
  // ============================================================

  logic [DEPTH-1:0][255:0] queue_data;
  logic [DEPTH-1:0][31:0]  queue_keep;
  logic [DEPTH-1:0]        queue_last;
  logic [DEPTH-1:0]        queue_first;
  logic [DEPTH-1:0]        queue_txq;
  logic [DEPTH-1:0][1:0]   queue_slot;
  logic                    queue_void;
  logic                    queue_pop;
  logic                    drop_queue;
  logic                    drop_direct;
  logic                    queue_write;
  logic                    queue_read;
  logic [1:0]              queue_count;
  logic [1:0]              queue_count_next;
  logic                    output_free;
  logic                    load_queue;
  logic                    load_direct;
  logic                    push;
  logic                    mac_txq;
  logic                    tvalid_q;

  // clk_core does not run while presetn is low, so at power-up the register
  // can keep its first value until the reset sees an edge. The reset's
  // asynchronous assertion holds the port low meanwhile.
  assign mac_tx_tvalid = tvalid_q && !reset;

  // Dropped beats leave at the head of the queue, or at the write stage
  // when the queue is empty, whether or not the MAC takes a beat
  assign queue_void = queue_txq[queue_read] && slot_void_q[queue_slot[queue_read]];
  assign output_free = !tvalid_q || mac_tx_tready;
  assign drop_queue = queue_count != 2'd0 && queue_void;
  assign drop_direct = queue_count == 2'd0 && write_valid && write_void;
  assign load_queue = output_free && queue_count != 2'd0 && !queue_void;
  assign load_direct = output_free && queue_count == 2'd0 && write_valid && !write_void;
  assign queue_pop = load_queue || drop_queue;
  assign push = write_valid && !load_direct && !drop_direct;
  assign queue_count_next = queue_count + 2'(push) - 2'(queue_pop);

  // First and last beats of txq packets at the MAC register
  assign start_now = (load_queue && queue_txq[queue_read] && queue_first[queue_read]) ||
                     (load_direct && write_txq && write_first);
  assign start_slot = load_queue ? queue_slot[queue_read] : write_slot;
  assign drop_first = (drop_queue && queue_first[queue_read]) || (drop_direct && write_first);
  assign free_slot = (queue_pop && queue_txq[queue_read] && queue_last[queue_read]) ||
                     ((load_direct || drop_direct) && write_txq && write_last);
  assign free_slot_index = queue_pop ? queue_slot[queue_read] : write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      advance <= 1'b0;
      tvalid_q <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count_next;
      // Room for this cycle's beat and a following ICRC beat. The delay
      // stages hold their beats while the MAC stalls, so two entries
      // cover the one-cycle lag of this registered enable.
      advance <= queue_count_next == 2'd0 && !(merge_valid && spill);
      if (output_free) begin
        tvalid_q <= load_queue || load_direct;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_write] <= write_data;
      queue_keep[queue_write] <= write_keep;
      queue_last[queue_write] <= write_last;
      queue_first[queue_write] <= write_first;
      queue_txq[queue_write] <= write_txq;
      queue_slot[queue_write] <= write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (load_queue) begin
      mac_tx_tdata <= queue_data[queue_read];
      mac_tx_tkeep <= queue_keep[queue_read];
      mac_tx_tlast <= queue_last[queue_read];
      mac_txq      <= queue_txq[queue_read];
    end else if (load_direct) begin
      mac_tx_tdata <= write_data;
      mac_tx_tkeep <= write_keep;
      mac_tx_tlast <= write_last;
      mac_txq      <= write_txq;
    end
  end

  // Last beat of a txq packet taken by the MAC. The handshake is only
  // registered here, to keep mac_tx_tready to a single gate.
  always_ff @(posedge clk) begin
    if (reset) begin
      txq_sent <= 1'b0;
    end else begin
      txq_sent <= tvalid_q && mac_tx_tready && mac_tx_tlast && mac_txq;
    end
  end

  // ============================================================
  // Checks
  // ============================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(crc_take && crc_bypass && !crc_valid))
        else $error("last beat reached the ICRC insertion before its ICRC");
      assert (!(in_packet && !from_txq && !rsp_valid && advance))
        else $error("response stream paused inside a packet");
      assert (!(in_packet && from_txq && !txq_valid && advance))
        else $error("request stream paused inside a packet");
      assert (!(take_first && slot_busy_q[slot_write_q]))
        else $error("txq packet taken without a free slot");
    end
  end

endmodule

// ==============================================================
// tsa_resp_gen.sv   ACK, NAK and CNP builder with coalescing
// ==============================================================

module tsa_resp_gen
  import tsa_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  input  logic               header_valid,
  // Only the tag of the header is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  rx_header_t         header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  rx_address_t        address,

  input  logic               resp_valid,
  // The AETH syndrome is built from the kind and cfg_rnr_delay, so the
  // request's own syndrome field is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  resp_request_t      resp_request,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               resp_claim,
  output logic               resp_room,
  output logic               resp_cnp_room,
  input  logic               resp_release_valid,
  input  logic [7:0]         resp_release_qpn,
  input  logic               resp_discard,
  // Delay fields are limited to 31 ticks, so bit 5 is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]         cfg_rnr_delay,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               beat_valid,
  input  logic               beat_ready,
  output logic [255:0]       beat_data,
  output logic               beat_first,
  output logic               beat_last,
  output logic [10:0]        length,

  output logic [COUNT_EVENTS-1:0] events
);

  localparam int ENTRIES = 8;
  localparam int INDEX   = $clog2(ENTRIES);

  // IPv4 total length of an ACK or NAK and of a CNP, ICRC included
  localparam logic [15:0] ACK_IP_LENGTH = 16'd48;
  localparam logic [15:0] CNP_IP_LENGTH = 16'd60;

  // Version, flags with don't-fragment, TTL and protocol words
  localparam logic [18:0] IPV4_FIXED_SUM = 19'h0_4500 + 19'h0_4000 + 19'h0_4011;

  // ============================================================
  // Addresses by tag
  // ============================================================

  rx_address_t [3:0]      tag_address;
  logic [3:0][15:0]       tag_ack_checksum;
  logic [3:0][15:0]       tag_cnp_checksum;
  logic                   pair_pending;
  logic                   sum_pending;
  logic [1:0]             pair_tag;
  logic [1:0]             sum_tag;
  logic [16:0]            source_pair;
  logic [16:0]            destination_pair;
  logic [18:0]            ack_sum;
  logic [18:0]            cnp_sum;

  always_ff @(posedge clk) begin
    if (header_valid) begin
      tag_address[header.tag] <= address;
    end
  end

  // IPv4 header checksum in three steps: the words of each address, the
  // total with the fixed words and the length, then the end-around carry.
  // A carry out of the first fold leaves at most 6 in the low bits, so the
  // second fold cannot carry again.
  function automatic logic [15:0] ones_complement(input logic [18:0] sum);
    logic [16:0] folded;
    logic [15:0] total;
    folded = 17'(sum[15:0]) + 17'(sum[18:16]);
    total = folded[16] ? {13'd0, folded[2:0] + 3'd1} : folded[15:0];
    return ~total;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_pending <= 1'b0;
      sum_pending <= 1'b0;
    end else begin
      pair_pending <= header_valid;
      sum_pending <= pair_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      pair_tag <= header.tag;
      source_pair <= 17'(address.source_ip[31:16]) + 17'(address.source_ip[15:0]);
      destination_pair <= 17'(address.destination_ip[31:16]) +
                          17'(address.destination_ip[15:0]);
    end
    if (pair_pending) begin
      sum_tag <= pair_tag;
      ack_sum <= 19'(source_pair) + 19'(destination_pair) + (IPV4_FIXED_SUM + 19'(ACK_IP_LENGTH));
      cnp_sum <= 19'(source_pair) + 19'(destination_pair) + (IPV4_FIXED_SUM + 19'(CNP_IP_LENGTH));
    end
  end

  always_ff @(posedge clk) begin
    if (sum_pending) begin
      tag_ack_checksum[sum_tag] <= ones_complement(ack_sum);
      tag_cnp_checksum[sum_tag] <= ones_complement(cnp_sum);
    end
  end

  // ============================================================
  // Response queue
  // ============================================================

  typedef struct packed {
    resp_kind_t   kind;
    logic [23:0]  remote_qpn;
    logic [23:0]  psn;
    logic [23:0]  msn;
    logic [15:0]  ack_checksum;
    logic [15:0]  cnp_checksum;
    rx_address_t  address;
  } entry_t;

  entry_t [ENTRIES-1:0]              entry;
  logic [ENTRIES-1:0][7:0]           entry_qpn;
  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0]                entry_hold;
  logic [ENTRIES-1:0]                entry_started;
  logic [ENTRIES-1:0][ENTRIES-1:0]   older;
  logic [ENTRIES-1:0]                entry_cnp;
  logic [ENTRIES-1:0][ENTRIES-1:0]   same_qp;
  logic                              request_cnp;
  logic [ENTRIES-1:0]                match;
  logic [ENTRIES-1:0]                merge;
  logic [ENTRIES-1:0]                free;
  logic [ENTRIES-1:0]                allocate;
  logic [ENTRIES-1:0]                write;
  entry_t                            request_entry;
  logic [INDEX:0]                    free_count;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_cnp[i] = entry[i].kind == RESP_CNP;
      for (int j = 0; j < ENTRIES; j++) begin
        same_qp[i][j] = entry_valid[j] && entry_qpn[i] == entry_qpn[j];
      end
    end
  end

  // An ACK or NAK merges only into the youngest queued ACK or NAK of
  // its QP, so responses of one QP stay in PSN order. A CNP merges
  // into a queued CNP of its QP. A held request never merges into an
  // entry that is not held, because that entry may start in this very
  // cycle. A merge into a starting entry is harmless otherwise, since
  // the packet is built from the entry after the merge. Behind an
  // outstanding READ a newer ACK, NAK or RNR NAK replaces the held one
  // whatever its kind, because only the newest may leave after the READ.
  assign request_cnp = resp_request.kind == RESP_CNP;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && !entry_started[i] &&
                 !(resp_request.hold && !entry_hold[i]) &&
                 entry_qpn[i] == resp_request.qpn &&
                 (entry[i].kind == resp_request.kind ||
                  (resp_request.hold && entry_hold[i] && !request_cnp && !entry_cnp[i]));
      if (!request_cnp) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (same_qp[i][j] && !entry_cnp[j] && older[i][j]) begin
            match[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    merge = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (match[i]) begin
        merge = ENTRIES'(1) << i;
      end
    end
  end

  always_comb begin
    free = ~entry_valid;
    allocate = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        allocate = ENTRIES'(1) << i;
      end
    end
  end

  assign write = !resp_valid ? '0 : (merge != '0) ? merge : allocate;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count + (INDEX+1)'(free[i]);
    end
  end

  // A decision is written a cycle after it is made, and a CNP may wait
  // longer, so both are counted against the free entries as claimed
  assign resp_room     = free_count >= (INDEX+1)'(2) + (INDEX+1)'(resp_valid) + (INDEX+1)'(resp_claim);
  assign resp_cnp_room = free_count > (INDEX+1)'(resp_valid);

  always_comb begin
    request_entry.kind = resp_request.kind;
    request_entry.remote_qpn = resp_request.remote_qpn;
    request_entry.psn = resp_request.psn;
    request_entry.msn = resp_request.msn;
    request_entry.ack_checksum = tag_ack_checksum[resp_request.tag];
    request_entry.cnp_checksum = tag_cnp_checksum[resp_request.tag];
    request_entry.address = tag_address[resp_request.tag];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write[i]) begin
        entry[i] <= request_entry;
        entry_qpn[i] <= resp_request.qpn;
      end
    end
  end

  // ============================================================
  // Selection
  // ============================================================

  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] pick;
  logic               take;
  logic               busy;
  logic [INDEX-1:0]   current;
  logic [1:0]         beat_index;
  logic [1:0]         beat_final;
  logic               output_free;
  logic               finishing;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = entry_valid[i] && !entry_started[i] && !entry_hold[i];
      if (!entry_cnp[i]) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (same_qp[i][j] && !entry_cnp[j] && older[j][i]) begin
            eligible[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pick[i] = eligible[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (eligible[j] && older[j][i]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  assign output_free = !beat_valid || beat_ready;
  assign finishing = busy && output_free && beat_index == beat_final;
  assign take = (pick != '0) && (!busy || finishing);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_started <= '0;
      older <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (finishing && current == INDEX'(i)) begin
          entry_valid[i] <= 1'b0;
          entry_started[i] <= 1'b0;
        end
        if (take && pick[i]) begin
          entry_started[i] <= 1'b1;
        end
        // A QP set up, torn down or moved to ERROR discards its held
        // responses, because the READ that holds them is never answered
        if (resp_release_valid && resp_discard && entry_hold[i] &&
            entry_qpn[i] == resp_release_qpn) begin
          entry_valid[i] <= 1'b0;
        end
        if (write[i] && merge == '0) begin
          entry_valid[i] <= 1'b1;
        end
        // The age of a free entry is never read, so its row is written
        // on every request to keep the merge out of this path
        if (resp_valid && allocate[i]) begin
          for (int j = 0; j < ENTRIES; j++) begin
            older[j][i] <= entry_valid[j] && !(finishing && current == INDEX'(j));
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Held ACKs wait for the release of their QP. A release in the cycle
  // of the request also clears it, to avoid an ACK that waits forever.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write[i]) begin
        entry_hold[i] <= resp_request.hold &&
                         !(resp_release_valid && resp_request.qpn == resp_release_qpn);
      end else if (resp_release_valid && entry_qpn[i] == resp_release_qpn) begin
        entry_hold[i] <= 1'b0;
      end
    end
  end

  // ============================================================
  // Packet build
  // ============================================================

  entry_t            selected;
  logic [2:0][255:0] type_image;
  logic [10:0]       selected_length;

  function automatic logic [95:0][7:0] build_image(input entry_t source, input logic vlan,
                                                   input logic ipv6, input logic [7:0] syndrome);
    logic [95:0][7:0] image;
    int ip_at;
    int udp_at;
    int bth_at;
    int ext_at;
    logic cnp;
    logic [15:0] udp_length;
    image = '0;
    cnp = source.kind == RESP_CNP;
    ip_at = vlan ? 18 : 14;
    udp_at = ip_at + (ipv6 ? 40 : 20);
    bth_at = udp_at + 8;
    ext_at = bth_at + 12;
    udp_length = cnp ? 16'd40 : 16'd28;
    for (int i = 0; i < 6; i++) begin
      image[i] = source.address.source_mac[8 * (5 - i) +: 8];
      image[6 + i] = source.address.destination_mac[8 * (5 - i) +: 8];
    end
    if (vlan) begin
      image[12] = 8'h81;
      image[13] = 8'h00;
      image[14] = source.address.vlan_tci[15:8];
      image[15] = source.address.vlan_tci[7:0];
    end
    if (ipv6) begin
      image[ip_at - 2] = 8'h86;
      image[ip_at - 1] = 8'hDD;
      image[ip_at] = 8'h60;
      image[ip_at + 4] = udp_length[15:8];
      image[ip_at + 5] = udp_length[7:0];
      image[ip_at + 6] = 8'd17;
      image[ip_at + 7] = 8'd64;
      for (int i = 0; i < 16; i++) begin
        image[ip_at + 8 + i] = source.address.destination_ip[8 * (15 - i) +: 8];
        image[ip_at + 24 + i] = source.address.source_ip[8 * (15 - i) +: 8];
      end
    end else begin
      image[ip_at - 2] = 8'h08;
      image[ip_at] = 8'h45;
      image[ip_at + 3] = cnp ? CNP_IP_LENGTH[7:0] : ACK_IP_LENGTH[7:0];
      image[ip_at + 6] = 8'h40;
      image[ip_at + 8] = 8'd64;
      image[ip_at + 9] = 8'd17;
      image[ip_at + 10] = cnp ? source.cnp_checksum[15:8] : source.ack_checksum[15:8];
      image[ip_at + 11] = cnp ? source.cnp_checksum[7:0] : source.ack_checksum[7:0];
      for (int i = 0; i < 4; i++) begin
        image[ip_at + 12 + i] = source.address.destination_ip[8 * (3 - i) +: 8];
        image[ip_at + 16 + i] = source.address.source_ip[8 * (3 - i) +: 8];
      end
    end
    image[udp_at] = source.address.udp_source[15:8];
    image[udp_at + 1] = source.address.udp_source[7:0];
    image[udp_at + 2] = 8'h12;
    image[udp_at + 3] = 8'hB7;
    image[udp_at + 5] = udp_length[7:0];
    image[bth_at] = cnp ? OP_CNP : OP_ACKNOWLEDGE;
    image[bth_at + 2] = 8'hFF;
    image[bth_at + 3] = 8'hFF;
    image[bth_at + 5] = source.remote_qpn[23:16];
    image[bth_at + 6] = source.remote_qpn[15:8];
    image[bth_at + 7] = source.remote_qpn[7:0];
    if (!cnp) begin
      image[bth_at + 9] = source.psn[23:16];
      image[bth_at + 10] = source.psn[15:8];
      image[bth_at + 11] = source.psn[7:0];
      image[ext_at] = syndrome;
      image[ext_at + 1] = source.msn[23:16];
      image[ext_at + 2] = source.msn[15:8];
      image[ext_at + 3] = source.msn[7:0];
    end
    return image;
  endfunction

  logic [7:0]       syndrome;
  logic [95:0][7:0] image [4];
  logic [95:0][7:0] image_selected;

  assign selected = entry[current];

  always_comb begin
    case (selected.kind)
      RESP_ACK:     syndrome = 8'h1F;
      RESP_NAK_SEQ: syndrome = 8'h60;
      RESP_NAK_RNR: syndrome = 8'h20 | {3'b000, cfg_rnr_delay[4:0]};
      default:      syndrome = 8'h00;
    endcase
  end

  assign image[0] = build_image(selected, 1'b0, 1'b0, syndrome);
  assign image[1] = build_image(selected, 1'b0, 1'b1, syndrome);
  assign image[2] = build_image(selected, 1'b1, 1'b0, syndrome);
  assign image[3] = build_image(selected, 1'b1, 1'b1, syndrome);
  assign image_selected = image[{selected.address.vlan, selected.address.ipv6}];
  assign type_image = image_selected;

  // Bytes without ICRC: 58 for an IPv4 ACK, plus 12 for a CNP, 4 for
  // the VLAN tag and 20 for IPv6
  always_comb begin
    selected_length = 11'd58;
    if (selected.kind == RESP_CNP) begin
      selected_length = selected_length + 11'd12;
    end
    if (selected.address.vlan) begin
      selected_length = selected_length + 11'd4;
    end
    if (selected.address.ipv6) begin
      selected_length = selected_length + 11'd20;
    end
  end

  resp_kind_t output_kind;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      beat_valid <= 1'b0;
      events <= '0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (finishing) begin
        busy <= 1'b0;
      end
      if (output_free) begin
        beat_valid <= busy;
      end
      events <= '0;
      if (beat_valid && beat_ready && beat_first) begin
        case (output_kind)
          RESP_ACK:     events[COUNT_ACKS_SENT] <= 1'b1;
          RESP_NAK_SEQ: events[COUNT_SEQ_NAKS] <= 1'b1;
          RESP_NAK_RNR: events[COUNT_RNR_NAKS] <= 1'b1;
          default:      events[COUNT_CNPS_SENT] <= 1'b1;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_index <= 2'd0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (pick[i]) begin
          current <= INDEX'(i);
        end
      end
    end else if (busy && output_free) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  assign beat_final = (selected_length > 11'd64) ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (busy && output_free) begin
      beat_data <= type_image[beat_index];
      beat_first <= beat_index == 2'd0;
      beat_last <= beat_index == beat_final;
      length <= selected_length;
      output_kind <= selected.kind;
    end
  end

  // ============================================================
  // Checks
  // ============================================================

  always_ff @(posedge clk) begin
    if (!reset && resp_valid) begin
      assert (write != '0)
        else $error("response request with no free entry");
    end
  end

endmodule

// ==============================================================
// tsa_rx_parser.sv   MAC receive port, header parser, ICRC check
// ==============================================================

module tsa_rx_parser
  import tsa_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               rx_ready,

  input  logic [255:0]       mac_rx_tdata,
  input  logic [31:0]        mac_rx_tkeep,
  input  logic               mac_rx_tlast,
  input  logic               mac_rx_tuser,
  input  logic               mac_rx_tvalid,
  output logic               mac_rx_tready,

  output logic               beat_valid,
  output logic [255:0]       beat_data,
  output logic               beat_first,
  output logic               beat_last,
  output logic [1:0]         beat_tag,

  output logic               header_valid,
  output rx_header_t         header,
  output rx_address_t        address,

  output logic               end_valid,
  output rx_end_t            end_status,

  output logic [COUNT_EVENTS-1:0] events
);

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6 = 16'h86DD;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ROCE_PORT      = 16'd4791;

  // ============================================================
  // MAC port registers
  // ============================================================

  logic [255:0] rx_data;
  logic [31:0]  rx_keep;
  logic         rx_last;
  logic         rx_user;
  logic         rx_offered;
  logic         rx_taken;
  logic         accepted;
  logic         tready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tready_q <= 1'b0;
      rx_taken <= 1'b0;
      rx_offered <= 1'b0;
    end else begin
      tready_q <= rx_ready;
      rx_taken <= mac_rx_tready;
      rx_offered <= mac_rx_tvalid;
    end
  end

  // clk_core does not run while presetn is low, so at power-up the register
  // can keep its first value until the reset sees an edge. The reset's
  // asynchronous assertion holds the port low meanwhile.
  assign mac_rx_tready = tready_q && !reset;

  always_ff @(posedge clk) begin
    rx_data <= mac_rx_tdata;
    rx_keep <= mac_rx_tkeep;
    rx_last <= mac_rx_tlast;
    rx_user <= mac_rx_tuser;
  end

  assign accepted = rx_offered && rx_taken;

  // ============================================================
  // Frame position
  // ============================================================

  logic       expect_first;
  logic       first;
  logic [5:0] beat_count;
  logic [5:0] beat_index;
  logic       too_long;
  logic [1:0] frame_tag;

  assign first = expect_first;
  assign beat_index = first ? 6'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_first <= 1'b1;
      beat_count <= 6'd0;
      too_long <= 1'b0;
      frame_tag <= 2'd0;
    end else if (accepted) begin
      expect_first <= rx_last;
      if (beat_index != 6'd63) begin
        beat_count <= beat_index + 6'd1;
      end
      too_long <= (first ? 1'b0 : too_long) || (beat_index >= 6'(MAX_BEATS));
      if (rx_last) begin
        frame_tag <= frame_tag + 2'd1;
      end
    end
  end

  // ============================================================
  // Beat stream
  // ============================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      beat_data <= rx_data;
      beat_first <= first;
      beat_last <= rx_last;
      beat_tag <= frame_tag;
    end
  end

  // ============================================================
  // Beat 0: frame type and packet end
  // ============================================================

  logic        zero_vlan;
  logic [15:0] zero_ethertype;
  logic        zero_ipv4;
  logic        zero_ipv6;
  logic        zero_ip_ok;
  logic        zero_ecn_ce;
  logic [3:0][16:0] zero_last_byte;
  logic [16:0] zero_last;

  assign zero_vlan = {rx_data[8 * 12 +: 8], rx_data[8 * 13 +: 8]} == ETHERTYPE_VLAN;
  assign zero_ethertype = zero_vlan ? {rx_data[8 * 16 +: 8], rx_data[8 * 17 +: 8]} :
                                      {rx_data[8 * 12 +: 8], rx_data[8 * 13 +: 8]};
  assign zero_ipv4 = zero_ethertype == ETHERTYPE_IPV4;
  assign zero_ipv6 = zero_ethertype == ETHERTYPE_IPV6;

  // Offset of the last packet byte, one adder a frame type
  assign zero_last_byte[0] = 17'({rx_data[8 * 16 +: 8], rx_data[8 * 17 +: 8]}) + 17'd13;
  assign zero_last_byte[1] = 17'({rx_data[8 * 18 +: 8], rx_data[8 * 19 +: 8]}) + 17'd53;
  assign zero_last_byte[2] = 17'({rx_data[8 * 20 +: 8], rx_data[8 * 21 +: 8]}) + 17'd17;
  assign zero_last_byte[3] = 17'({rx_data[8 * 22 +: 8], rx_data[8 * 23 +: 8]}) + 17'd57;
  assign zero_last = zero_last_byte[{zero_vlan, zero_ipv6}];

  always_comb begin
    zero_ip_ok = 1'b0;
    zero_ecn_ce = 1'b0;
    if (zero_vlan) begin
      if (zero_ipv4) begin
        zero_ip_ok = rx_data[8 * 18 +: 8] == 8'h45 && rx_data[8 * 27 +: 8] == 8'd17;
        zero_ecn_ce = rx_data[8 * 19 +: 2] == 2'b11;
      end else if (zero_ipv6) begin
        zero_ip_ok = rx_data[8 * 18 + 4 +: 4] == 4'h6 && rx_data[8 * 24 +: 8] == 8'd17;
        zero_ecn_ce = rx_data[8 * 19 + 4 +: 2] == 2'b11;
      end
    end else begin
      if (zero_ipv4) begin
        zero_ip_ok = rx_data[8 * 14 +: 8] == 8'h45 && rx_data[8 * 23 +: 8] == 8'd17;
        zero_ecn_ce = rx_data[8 * 15 +: 2] == 2'b11;
      end else if (zero_ipv6) begin
        zero_ip_ok = rx_data[8 * 14 + 4 +: 4] == 4'h6 && rx_data[8 * 20 +: 8] == 8'd17;
        zero_ecn_ce = rx_data[8 * 15 + 4 +: 2] == 2'b11;
      end
    end
  end

  logic        frame_vlan;
  logic        frame_ipv6;
  logic        frame_ip_ok;
  logic        frame_ecn_ce;
  logic [16:0] packet_last;
  logic        end_far;
  logic [5:0]  end_beat;
  logic [31:0] end_keep;
  logic [4:0]  end_tail;
  logic [255:0] first_beat;

  always_ff @(posedge clk) begin
    if (accepted && first) begin
      frame_vlan <= zero_vlan;
      frame_ipv6 <= zero_ipv6;
      frame_ip_ok <= zero_ip_ok;
      frame_ecn_ce <= zero_ecn_ce;
      packet_last <= zero_last;
      end_far <= zero_last[16:11] != 6'd0;
      end_beat <= zero_last[10:5];
      end_tail <= zero_last[4:0] + 5'd1;
      for (int j = 0; j < 32; j++) begin
        end_keep[j] <= (5'(j) <= zero_last[4:0]);
      end
      first_beat <= rx_data;
    end
  end

  // ============================================================
  // ICRC check
  // ============================================================

  logic        at_end_beat;
  logic        past_end;
  logic        crc_in_valid;
  logic [31:0] crc_in_keep;
  logic        crc_vlan;
  logic        crc_ipv6;
  logic        crc_out_valid;
  logic [31:0] crc_out;

  assign at_end_beat = !first && !end_far && beat_count == end_beat;
  assign crc_in_valid = accepted && (first || !past_end);
  assign crc_in_keep = at_end_beat ? end_keep : 32'hFFFF_FFFF;

  // Beat 0 takes its type from the bits that tell the valid EtherTypes
  // apart (0x81, 0x08 and 0x86 in byte 12), to keep the decode off the
  // XOR trees. Any other frame fails the RoCE checks, so its ICRC
  // result is never used.
  assign crc_vlan = first ? rx_data[8 * 12] : frame_vlan;
  assign crc_ipv6 = first ? (rx_data[8 * 12] ? rx_data[8 * 16 + 7] : rx_data[8 * 12 + 7]) :
                            frame_ipv6;

  always_ff @(posedge clk) begin
    if (reset) begin
      past_end <= 1'b0;
    end else if (accepted) begin
      past_end <= !first && (past_end || at_end_beat);
    end
  end

  tsa_icrc #(
    .GENERATE (1'b0)
  ) u_icrc (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (crc_in_valid),
    .in_first  (first),
    .in_last   (at_end_beat),
    .in_data   (rx_data),
    .in_keep   (crc_in_keep),
    .in_tail   (end_tail),
    .in_vlan   (crc_vlan),
    .in_ipv6   (crc_ipv6),
    .out_valid (crc_out_valid),
    .out_crc   (crc_out)
  );

  logic crc_good_now;
  logic crc_good_held;

  assign crc_good_now = crc_out == 32'd0;

  always_ff @(posedge clk) begin
    if (crc_out_valid) begin
      crc_good_held <= crc_good_now;
    end
  end

  // ============================================================
  // Transport headers
  // ============================================================

  typedef struct packed {
    logic [7:0]   opcode;
    logic [3:0]   version;
    logic [23:0]  qpn;
    logic         ack_request;
    logic [23:0]  psn;
    logic [31:0]  dma_length;
    logic [7:0]   syndrome;
    logic [23:0]  msn;
    logic [15:0]  udp_source;
    logic [15:0]  udp_destination;
    logic [127:0] source_ip;
    logic [127:0] destination_ip;
    logic [6:0]   headers_end;
  } fields_t;

  function automatic logic has_reth(input logic [7:0] opcode);
    return opcode == 8'h06 || opcode == 8'h0A || opcode == 8'h0B || opcode == 8'h0C;
  endfunction

  function automatic logic has_aeth(input logic [7:0] opcode);
    return opcode == 8'h0D || opcode == 8'h0F || opcode == 8'h10 || opcode == 8'h11;
  endfunction

  function automatic logic has_immediate(input logic [7:0] opcode);
    return opcode == 8'h03 || opcode == 8'h05 || opcode == 8'h09 || opcode == 8'h0B;
  endfunction

  // Extended header bytes after the BTH (a CNP has 16 reserved bytes)
  function automatic logic [6:0] extended_bytes(input logic [7:0] opcode);
    logic [6:0] total;
    total = 7'd0;
    if (has_reth(opcode) || opcode == OP_CNP) begin
      total = total + 7'd16;
    end
    if (has_aeth(opcode)) begin
      total = total + 7'd4;
    end
    if (has_immediate(opcode)) begin
      total = total + 7'd4;
    end
    return total;
  endfunction

  function automatic fields_t extract(input logic [95:0][7:0] window, input int ip_at,
                                      input logic ipv6);
    fields_t fields;
    int udp_at;
    int bth_at;
    int ext_at;
    udp_at = ip_at + (ipv6 ? 40 : 20);
    bth_at = udp_at + 8;
    ext_at = bth_at + 12;
    fields.opcode = window[bth_at];
    fields.version = window[bth_at + 1][3:0];
    fields.qpn = {window[bth_at + 5], window[bth_at + 6], window[bth_at + 7]};
    fields.ack_request = window[bth_at + 8][7];
    fields.psn = {window[bth_at + 9], window[bth_at + 10], window[bth_at + 11]};
    fields.dma_length = '0;
    fields.syndrome = '0;
    fields.msn = '0;
    if (has_reth(fields.opcode)) begin
      fields.dma_length = {window[ext_at + 12], window[ext_at + 13], window[ext_at + 14],
                           window[ext_at + 15]};
    end
    if (has_aeth(fields.opcode)) begin
      fields.syndrome = window[ext_at];
      fields.msn = {window[ext_at + 1], window[ext_at + 2], window[ext_at + 3]};
    end
    fields.udp_source = {window[udp_at], window[udp_at + 1]};
    fields.udp_destination = {window[udp_at + 2], window[udp_at + 3]};
    fields.source_ip = '0;
    fields.destination_ip = '0;
    if (ipv6) begin
      for (int i = 0; i < 16; i++) begin
        fields.source_ip[8 * (15 - i) +: 8] = window[ip_at + 8 + i];
        fields.destination_ip[8 * (15 - i) +: 8] = window[ip_at + 24 + i];
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        fields.source_ip[8 * (3 - i) +: 8] = window[ip_at + 12 + i];
        fields.destination_ip[8 * (3 - i) +: 8] = window[ip_at + 16 + i];
      end
    end
    fields.headers_end = 7'(ext_at) + extended_bytes(fields.opcode);
    return fields;
  endfunction

  logic [255:0]      second_beat;
  logic [95:0][7:0]  window;
  logic [3:0]        needs_third_beat;
  fields_t [3:0]     type_fields;
  fields_t           fields;
  logic              header_done;
  logic              header_now;
  logic              header_pass;
  logic              header_sent;

  always_ff @(posedge clk) begin
    if (accepted && beat_index == 6'd1) begin
      second_beat <= rx_data;
    end
  end

  assign window = {rx_data, (beat_index == 6'd1) ? rx_data : second_beat, first_beat};

  assign type_fields[0] = extract(window, 14, 1'b0);
  assign type_fields[1] = extract(window, 14, 1'b1);
  assign type_fields[2] = extract(window, 18, 1'b0);
  assign type_fields[3] = extract(window, 18, 1'b1);
  assign fields = type_fields[{frame_vlan, frame_ipv6}];

  // IPv4 without RETH completes its headers in beat 1, every other
  // frame in beat 2
  assign needs_third_beat = {1'b1, has_reth(rx_data[8 * 14 +: 8]), 1'b1,
                                    has_reth(rx_data[8 * 10 +: 8])};
  assign header_now = accepted && !header_done &&
                      (beat_index == 6'd2 ||
                       (beat_index == 6'd1 && !needs_third_beat[{frame_vlan, frame_ipv6}]));

  assign header_pass = frame_ip_ok && fields.udp_destination == ROCE_PORT &&
                       fields.version == 4'd0 && fields.qpn[23:8] == 16'd0 &&
                       (fields.opcode <= OP_ACKNOWLEDGE || fields.opcode == OP_CNP);

  always_ff @(posedge clk) begin
    if (reset) begin
      header_done <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      if (accepted) begin
        header_done <= !rx_last && (first ? 1'b0 : (header_done || header_now));
      end
      header_valid <= header_now && header_pass;
    end
  end

  logic [6:0] headers_end;

  always_ff @(posedge clk) begin
    if (header_now) begin
      header_sent <= header_pass;
      header.tag <= frame_tag;
      header.opcode <= fields.opcode;
      header.qpn <= fields.qpn;
      header.psn <= fields.psn;
      header.ack_request <= fields.ack_request;
      header.ecn_ce <= frame_ecn_ce;
      header.dma_length <= fields.dma_length;
      header.syndrome <= fields.syndrome;
      header.msn <= fields.msn;
      header.length <= 11'(packet_last - 17'd3);
      headers_end <= fields.headers_end;
      for (int i = 0; i < 6; i++) begin
        address.destination_mac[8 * (5 - i) +: 8] <= first_beat[8 * i +: 8];
        address.source_mac[8 * (5 - i) +: 8] <= first_beat[8 * (6 + i) +: 8];
      end
      address.vlan <= frame_vlan;
      address.vlan_tci <= {first_beat[8 * 14 +: 8], first_beat[8 * 15 +: 8]};
      address.ipv6 <= frame_ipv6;
      address.source_ip <= fields.source_ip;
      address.destination_ip <= fields.destination_ip;
      address.udp_source <= fields.udp_source;
    end
  end

  // Payload length, judged one cycle after the header
  logic        header_check;
  logic        payload_fault;
  logic [16:0] minimum_last;

  assign minimum_last = 17'(headers_end) + 17'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_check <= 1'b0;
    end else begin
      header_check <= header_now;
    end
  end

  always_ff @(posedge clk) begin
    if (header_check) begin
      payload_fault <= packet_last < minimum_last ||
                       packet_last > minimum_last + 17'(MTU_BYTES);
    end
  end

  // ============================================================
  // Verdict, three cycles after the last beat
  // ============================================================

  logic       last_valid;
  logic [1:0] last_tag;
  logic       last_user;
  logic       last_too_long;
  logic       last_short;
  logic       last_end_seen;
  logic       last_parsed;
  logic       check_valid;
  logic [1:0] check_tag;
  logic       check_user;
  logic       check_too_long;
  logic       check_short;
  logic       check_end_seen;
  logic       check_roce;
  logic       frame_covered;

  // The frame must reach the packet end that its IP length gives
  assign frame_covered = !end_far && !first &&
                         (beat_count > end_beat ||
                          (beat_count == end_beat && (rx_keep & end_keep) == end_keep));

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      last_valid <= accepted && rx_last;
      check_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted && rx_last) begin
      last_tag <= frame_tag;
      last_user <= rx_user;
      last_too_long <= too_long || beat_index >= 6'(MAX_BEATS);
      last_short <= !frame_covered;
      last_end_seen <= !first && (past_end || at_end_beat);
      last_parsed <= !first && (header_done || header_now);
    end
  end

  always_ff @(posedge clk) begin
    if (last_valid) begin
      check_tag <= last_tag;
      check_user <= last_user;
      check_too_long <= last_too_long;
      check_short <= last_short;
      check_end_seen <= last_end_seen;
      check_roce <= last_parsed && header_sent;
    end
  end

  logic verdict_frame;
  logic verdict_roce;
  logic verdict_icrc;

  assign verdict_roce = check_roce;
  assign verdict_frame = !check_user && !check_too_long &&
                         (!check_roce || (!check_short && !payload_fault));
  assign verdict_icrc = check_end_seen && (crc_out_valid ? crc_good_now : crc_good_held);

  always_ff @(posedge clk) begin
    if (reset) begin
      end_valid <= 1'b0;
      events <= '0;
    end else begin
      end_valid <= check_valid;
      events <= '0;
      if (check_valid) begin
        events[COUNT_RX_PACKETS] <= 1'b1;
        if (check_user) begin
          events[COUNT_RX_ERRORS] <= 1'b1;
        end else if (!verdict_roce) begin
          events[COUNT_RX_DROPPED] <= 1'b1;
        end else if (!verdict_frame) begin
          events[COUNT_RX_ERRORS] <= 1'b1;
        end else if (!verdict_icrc) begin
          events[COUNT_ICRC_ERRORS] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      end_status.tag <= check_tag;
      end_status.frame_ok <= verdict_frame;
      end_status.roce_ok <= verdict_roce;
      end_status.icrc_ok <= verdict_icrc;
    end
  end

endmodule

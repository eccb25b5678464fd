// ==============================================================
// tsa_tb_pkg.sv   testbench packet and flit library
// ==============================================================

`timescale 1ns/1ps

package tsa_tb_pkg;

  typedef byte unsigned bytes_t[$];

  // Program operations written by the case generator
  localparam int OP_END           = 'h00;
  localparam int OP_FRAME         = 'h01;
  localparam int OP_EXP_DELIVERY  = 'h02;
  localparam int OP_EXP_RESPONSE  = 'h03;
  localparam int OP_EXP_NOTICE    = 'h04;
  localparam int OP_EMU           = 'h05;
  localparam int OP_EXP_TX        = 'h06;
  localparam int OP_APB_WRITE     = 'h07;
  localparam int OP_APB_READ      = 'h08;
  localparam int OP_WAIT          = 'h09;
  localparam int OP_QUIET         = 'h0A;
  localparam int OP_SET           = 'h0B;
  localparam int OP_PHASE         = 'h0C;
  localparam int OP_WAIT_DELIVERY = 'h0D;
  localparam int OP_MARK          = 'h0E;

  // Settings
  localparam int SET_TREADY       = 1;
  localparam int SET_CREDITS      = 2;
  localparam int SET_COMPLETE     = 3;
  localparam int SET_RESP_MODE    = 4;
  localparam int SET_RESP_TARGET  = 5;
  localparam int SET_RESP_EPSN    = 6;
  localparam int SET_GONE         = 7;
  localparam int SET_RESP_SKIP    = 8;
  localparam int SET_RESP_RNR     = 9;
  localparam int SET_DISCARD_HELD = 10;
  localparam int SET_CREDIT_LIMIT = 11;
  localparam int SET_STALE_PACKETS = 12;
  localparam int SET_CUT_FLITS    = 13;
  localparam int SET_RESUME_MODE  = 14;
  localparam int SET_LAST_HOLD    = 21;

  // Phases
  localparam int PHASE_TX_MEASURE   = 1;
  localparam int PHASE_CLOCK_SWITCH = 2;
  localparam int PHASE_CORE_RESET   = 3;
  localparam int PHASE_LINK_RESET   = 4;
  localparam int PHASE_FT_RESET     = 5;
  localparam int PHASE_APB_RESET    = 6;
  localparam int PHASE_FIGURES      = 7;
  localparam int PHASE_WAIT_CREDITS = 8;
  localparam int PHASE_COUNTERS     = 9;
  localparam int PHASE_CLEAR        = 10;
  localparam int PHASE_RETRY_TIME   = 11;
  localparam int PHASE_NO_REPLAY    = 12;
  localparam int PHASE_HOLD_REPLAYS = 13;
  localparam int PHASE_NOTICES      = 14;
  localparam int PHASE_CREDIT_COUNT = 15;
  localparam int PHASE_SENT         = 16;
  localparam int PHASE_RX_IDLE      = 17;
  localparam int PHASE_READ_OUT     = 18;
  localparam int PHASE_SYNC_EMU     = 19;
  localparam int PHASE_RETRY_GAPS   = 20;
  localparam int PHASE_APB_COMMAND  = 21;
  localparam int PHASE_LINK_AT_END  = 22;
  localparam int PHASE_TX_HELD      = 23;
  localparam int PHASE_POOLS        = 24;
  localparam int PHASE_GRANT_WAIT   = 25;
  localparam int PHASE_LINK_CUT     = 26;
  localparam int PHASE_REPLAY_RELEASE = 31;
  localparam int PHASE_TX_DONE       = 32;
  localparam int PHASE_JOINT_RESET   = 33;
  localparam int PHASE_EPOCH_STEP    = 34;
  localparam int PHASE_GRANTS_DROPPED = 35;

  // Responder modes of the fabric peer
  localparam int MODE_NORMAL      = 0;
  localparam int MODE_ACKREQ_ONLY = 1;
  localparam int MODE_SILENT      = 2;
  localparam int MODE_DROP        = 3;
  localparam int MODE_LOSE_ACK    = 4;
  localparam int MODE_READ_LOST   = 5;

  // Response kinds
  localparam int KIND_ACK = 0;
  localparam int KIND_NAK = 1;
  localparam int KIND_RNR = 2;
  localparam int KIND_CNP = 3;

  // Flit types
  localparam logic [3:0] FLIT_PACKET       = 4'h1;
  localparam logic [3:0] FLIT_END          = 4'h2;
  localparam logic [3:0] FLIT_COMPLETION   = 4'h3;
  localparam logic [3:0] FLIT_QP_SETUP     = 4'h4;
  localparam logic [3:0] FLIT_ACKED        = 4'h5;
  localparam logic [3:0] FLIT_ERROR        = 4'h6;
  localparam logic [3:0] FLIT_CNP_RECEIVED = 4'h7;
  localparam logic [3:0] FLIT_GRANT        = 4'h8;
  localparam logic [3:0] FLIT_RESUME       = 4'h9;

  // Transmit page pools, request class and response class
  localparam int POOL_REQUEST  = 54;
  localparam int POOL_RESPONSE = 10;
  localparam int CLASS_REQUEST  = 0;
  localparam int CLASS_RESPONSE = 1;

  // ERROR notice codes
  localparam logic [7:0] ERROR_RETRIES    = 8'd1;
  localparam logic [7:0] ERROR_NO_QP      = 8'd2;
  localparam logic [7:0] ERROR_CORE_RESET = 8'd3;

  // Remote QPNs carry the local QPN in bits 11:4
  localparam logic [23:0] RQPN_BASE = 24'h5A000C;

  function automatic logic [23:0] remote_qpn(int qpn);
    return RQPN_BASE | 24'(qpn << 4);
  endfunction

  function automatic int local_qpn(logic [23:0] rqpn);
    if ((rqpn & 24'hFFF00F) != RQPN_BASE)
      return -1;
    return int'(rqpn[11:4]);
  endfunction

  function automatic logic [23:0] psn_add(logic [23:0] psn, int n);
    return psn + 24'(n);
  endfunction

  function automatic bit psn_ahead_or_equal(logic [23:0] p, logic [23:0] r);
    logic [23:0] difference;
    difference = p - r;
    return difference[23] == 1'b0;
  endfunction

  // ============================================================
  // CRC-32 and ICRC
  // ============================================================

  function automatic logic [31:0] crc_step(logic [31:0] crc, byte unsigned data);
    logic [31:0] c;
    c = crc ^ 32'(data);
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  function automatic int l2_length(const ref bytes_t frame);
    if (frame.size() >= 14 && frame[12] == 8'h81 && frame[13] == 8'h00)
      return 18;
    return 14;
  endfunction

  // ICRC over bytes [l2, last) with the annex's variant fields as ones
  function automatic logic [31:0] icrc_of(const ref bytes_t frame, input int last);
    logic [31:0] c;
    int l2;
    int udp;
    bit ipv6;
    byte unsigned value;
    l2 = l2_length(frame);
    ipv6 = frame[l2 - 2] == 8'h86 && frame[l2 - 1] == 8'hDD;
    udp = l2 + (ipv6 ? 40 : 20);
    c = 32'hFFFFFFFF;
    for (int i = 0; i < 8; i++)
      c = crc_step(c, 8'hFF);
    for (int i = l2; i < last; i++) begin
      value = frame[i];
      if (ipv6) begin
        if (i == l2)
          value = value | 8'h0F;
        if (i == l2 + 1 || i == l2 + 2 || i == l2 + 3 || i == l2 + 7)
          value = 8'hFF;
      end else begin
        if (i == l2 + 1 || i == l2 + 8 || i == l2 + 10 || i == l2 + 11)
          value = 8'hFF;
      end
      if (i == udp + 6 || i == udp + 7 || i == udp + 12)
        value = 8'hFF;
      c = crc_step(c, value);
    end
    return ~c;
  endfunction

  // ============================================================
  // Parsing
  // ============================================================

  typedef struct {
    bit          roce;
    int          l2;
    bit          ipv6;
    int          bth;
    int          last;
    logic [7:0]  opcode;
    logic [23:0] qpn;
    logic [23:0] psn;
    bit          ack_request;
    logic [7:0]  syndrome;
    logic [23:0] msn;
    logic [31:0] dma_length;
    int          ip_length;
  } header_t;

  function automatic int extra_bytes(logic [7:0] opcode);
    int size;
    size = 0;
    if (opcode == 8'h06 || opcode == 8'h0A || opcode == 8'h0B || opcode == 8'h0C)
      size += 16;
    if (opcode == 8'h0D || opcode == 8'h0F || opcode == 8'h10 || opcode == 8'h11)
      size += 4;
    if (opcode == 8'h03 || opcode == 8'h05 || opcode == 8'h09 || opcode == 8'h0B)
      size += 4;
    if (opcode == 8'h81)
      size += 16;
    return size;
  endfunction

  function automatic header_t parse(const ref bytes_t frame);
    header_t h;
    int ip;
    int udp;
    h = '{default: 0};
    h.l2 = l2_length(frame);
    ip = h.l2;
    if (frame.size() < h.l2 + 40)
      return h;
    if (frame[h.l2 - 2] == 8'h08 && frame[h.l2 - 1] == 8'h00) begin
      h.ipv6 = 0;
      h.ip_length = int'({frame[ip + 2], frame[ip + 3]});
      udp = ip + 20;
    end else if (frame[h.l2 - 2] == 8'h86 && frame[h.l2 - 1] == 8'hDD) begin
      h.ipv6 = 1;
      h.ip_length = 40 + int'({frame[ip + 4], frame[ip + 5]});
      udp = ip + 40;
    end else begin
      return h;
    end
    if ({frame[udp + 2], frame[udp + 3]} != 16'd4791)
      return h;
    h.roce = 1;
    h.bth = udp + 8;
    h.last = h.l2 + h.ip_length;
    h.opcode = frame[h.bth];
    h.qpn = {frame[h.bth + 5], frame[h.bth + 6], frame[h.bth + 7]};
    h.ack_request = frame[h.bth + 8][7];
    h.psn = {frame[h.bth + 9], frame[h.bth + 10], frame[h.bth + 11]};
    if (h.opcode == 8'h06 || h.opcode == 8'h0A || h.opcode == 8'h0B || h.opcode == 8'h0C)
      h.dma_length = {frame[h.bth + 24], frame[h.bth + 25], frame[h.bth + 26], frame[h.bth + 27]};
    if (h.opcode == 8'h0D || h.opcode == 8'h0F || h.opcode == 8'h10 || h.opcode == 8'h11) begin
      h.syndrome = frame[h.bth + 12];
      h.msn = {frame[h.bth + 13], frame[h.bth + 14], frame[h.bth + 15]};
    end
    return h;
  endfunction

  function automatic bit icrc_ok(const ref bytes_t frame);
    header_t h;
    logic [31:0] value;
    h = parse(frame);
    if (!h.roce || h.last > frame.size() || h.last < h.bth + 16)
      return 0;
    value = {frame[h.last - 1], frame[h.last - 2], frame[h.last - 3], frame[h.last - 4]};
    return value == icrc_of(frame, h.last - 4);
  endfunction

  function automatic void append_icrc(ref bytes_t frame);
    logic [31:0] value;
    value = icrc_of(frame, frame.size());
    for (int i = 0; i < 4; i++)
      frame.push_back(value[8 * i +: 8]);
  endfunction

  // ============================================================
  // Frames that the fabric peer sends back to the block
  // ============================================================

  // Swap the addresses of a frame's headers, keep the UDP source port, and set
  // the lengths for a transport part of transport_bytes, ICRC included.
  function automatic bytes_t reply_headers(const ref bytes_t request, input int transport_bytes);
    bytes_t out;
    header_t h;
    int ip;
    int udp;
    int udp_length;
    logic [15:0] checksum;
    logic [31:0] total;
    h = parse(request);
    for (int i = 0; i < 6; i++)
      out.push_back(request[6 + i]);
    for (int i = 0; i < 6; i++)
      out.push_back(request[i]);
    for (int i = 12; i < h.l2; i++)
      out.push_back(request[i]);
    ip = out.size();
    udp_length = 8 + transport_bytes;
    if (h.ipv6) begin
      out.push_back(8'h60);
      out.push_back(8'h00);
      out.push_back(8'h00);
      out.push_back(8'h00);
      out.push_back(8'(udp_length >> 8));
      out.push_back(8'(udp_length));
      out.push_back(8'd17);
      out.push_back(8'd64);
      for (int i = 0; i < 16; i++)
        out.push_back(request[h.l2 + 24 + i]);
      for (int i = 0; i < 16; i++)
        out.push_back(request[h.l2 + 8 + i]);
    end else begin
      total = 20 + udp_length;
      out.push_back(8'h45);
      out.push_back(8'h00);
      out.push_back(8'(total >> 8));
      out.push_back(8'(total));
      out.push_back(8'h00);
      out.push_back(8'h00);
      out.push_back(8'h40);
      out.push_back(8'h00);
      out.push_back(8'd64);
      out.push_back(8'd17);
      out.push_back(8'h00);
      out.push_back(8'h00);
      for (int i = 0; i < 4; i++)
        out.push_back(request[h.l2 + 16 + i]);
      for (int i = 0; i < 4; i++)
        out.push_back(request[h.l2 + 12 + i]);
      total = 0;
      for (int i = 0; i < 20; i += 2)
        total += 32'({out[ip + i], out[ip + i + 1]});
      while ((total >> 16) != 0)
        total = (total & 32'hFFFF) + (total >> 16);
      checksum = ~total[15:0];
      out[ip + 10] = checksum[15:8];
      out[ip + 11] = checksum[7:0];
    end
    udp = h.l2 + (h.ipv6 ? 40 : 20);
    out.push_back(request[udp]);
    out.push_back(request[udp + 1]);
    out.push_back(8'h12);
    out.push_back(8'hB7);
    out.push_back(8'(udp_length >> 8));
    out.push_back(8'(udp_length));
    out.push_back(8'h00);
    out.push_back(8'h00);
    return out;
  endfunction

  function automatic void push_bth(ref bytes_t out, input logic [7:0] opcode, logic [23:0] qpn,
                                   logic [23:0] psn);
    out.push_back(opcode);
    out.push_back(8'h00);
    out.push_back(8'hFF);
    out.push_back(8'hFF);
    out.push_back(8'h00);
    out.push_back(qpn[23:16]);
    out.push_back(qpn[15:8]);
    out.push_back(qpn[7:0]);
    out.push_back(8'h00);
    out.push_back(psn[23:16]);
    out.push_back(psn[15:8]);
    out.push_back(psn[7:0]);
  endfunction

  // ACK or NAK from the peer, answering a request that the block sent
  function automatic bytes_t peer_ack(const ref bytes_t request, input int qpn, logic [23:0] psn,
                                      logic [7:0] syndrome, logic [23:0] msn);
    bytes_t out;
    out = reply_headers(request, 12 + 4 + 4);
    push_bth(out, 8'h11, 24'(qpn), psn);
    out.push_back(syndrome);
    out.push_back(msn[23:16]);
    out.push_back(msn[15:8]);
    out.push_back(msn[7:0]);
    append_icrc(out);
    return out;
  endfunction

  function automatic byte unsigned pattern_byte(int qpn, logic [23:0] psn, int index);
    return 8'((qpn * 37) ^ (int'(psn) * 11) ^ (index * 7) ^ (index >> 8));
  endfunction

  // Read response packet number index of count, answering a READ request
  function automatic bytes_t peer_read_response(const ref bytes_t request, input int qpn,
                                                logic [23:0] psn, int index, int count,
                                                int length, logic [23:0] msn);
    bytes_t out;
    logic [7:0] opcode;
    int payload;
    bit aeth;
    if (count == 1)
      opcode = 8'h10;
    else if (index == 0)
      opcode = 8'h0D;
    else if (index == count - 1)
      opcode = 8'h0F;
    else
      opcode = 8'h0E;
    payload = (index == count - 1) ? length - 1024 * (count - 1) : 1024;
    aeth = opcode != 8'h0E;
    out = reply_headers(request, 12 + (aeth ? 4 : 0) + payload + 4);
    push_bth(out, opcode, 24'(qpn), psn_add(psn, index));
    if (aeth) begin
      out.push_back(8'h1F);
      out.push_back(msn[23:16]);
      out.push_back(msn[15:8]);
      out.push_back(msn[7:0]);
    end
    for (int i = 0; i < payload; i++)
      out.push_back(pattern_byte(qpn, psn_add(psn, index), i));
    append_icrc(out);
    return out;
  endfunction

  // ============================================================
  // Flits
  // ============================================================

  // Delivery of a received frame as the block sends it to the emulator
  function automatic void delivery_flits(const ref bytes_t frame, input bit duplicate,
                                         ref logic [127:0] flits[$]);
    header_t h;
    int length;
    logic [127:0] flit;
    h = parse(frame);
    length = h.last - 4;
    flits.delete();
    flit = '0;
    flit[127:124] = FLIT_PACKET;
    flit[23:0] = h.qpn;
    flit[39:24] = 16'(length);
    flit[63:40] = h.psn;
    flit[71:64] = h.opcode;
    flit[72] = duplicate;
    flits.push_back(flit);
    for (int offset = 0; offset < length; offset += 16) begin
      flit = '0;
      for (int i = 0; i < 16; i++)
        if (offset + i < length)
          flit[8 * i +: 8] = frame[offset + i];
      flits.push_back(flit);
    end
    flit = '0;
    flit[127:124] = FLIT_END;
    flits.push_back(flit);
  endfunction

  function automatic logic [127:0] notice_flit(logic [3:0] kind, int qpn, logic [23:0] value);
    logic [127:0] flit;
    flit = '0;
    flit[127:124] = kind;
    flit[23:0] = 24'(qpn);
    if (kind == FLIT_ACKED)
      flit[47:24] = value;
    if (kind == FLIT_ERROR)
      flit[31:24] = value[7:0];
    return flit;
  endfunction

  function automatic logic [127:0] resume_flit(logic [7:0] epoch);
    logic [127:0] flit;
    flit = '0;
    flit[127:124] = FLIT_RESUME;
    flit[7:0] = epoch;
    return flit;
  endfunction

  // Class and pages of a packet by its PACKET flit
  function automatic int packet_class(logic [127:0] flit);
    return flit[71:64] inside {8'h0D, 8'h0E, 8'h0F, 8'h10} ? CLASS_RESPONSE : CLASS_REQUEST;
  endfunction

  function automatic int packet_pages(logic [127:0] flit);
    int pages;
    pages = (int'(flit[39:24]) + 255) / 256;
    if (pages < 1) pages = 1;
    if (pages > 5) pages = 5;
    return pages;
  endfunction

  function automatic logic [127:0] completion_flit(int qpn, int count);
    logic [127:0] flit;
    flit = '0;
    flit[127:124] = FLIT_COMPLETION;
    flit[23:0] = 24'(qpn);
    flit[39:24] = 16'(count);
    return flit;
  endfunction

  // ============================================================
  // Counts of checks bound into the design
  // ============================================================

  // Keyed by the checker's instance path. The bench prints them and adds
  // their errors to its own before its verdict.
  int unsigned check_judged[string];
  int unsigned check_at_limit[string];
  int unsigned check_errors[string];

endpackage

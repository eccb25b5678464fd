// ==============================================================
// tsa_pkg.sv   shared constants and records
// ==============================================================

package tsa_pkg;

  // Sizes
  localparam int QP_COUNT      = 256;
  localparam int MAX_BEATS     = 36;
  localparam int RX_LINES      = 512;
  localparam int TX_PAGES      = 64;
  localparam int MTU_BYTES     = 1024;

  // Transmit page pools by class, granted to the emulator
  localparam int POOL_REQUEST  = 54;
  localparam int POOL_RESPONSE = 10;
  localparam int PACKET_PAGES  = 5;

  // Opcodes (RC)
  localparam logic [7:0] OP_SEND_FIRST        = 8'h00;
  localparam logic [7:0] OP_SEND_ONLY_IMM     = 8'h05;
  localparam logic [7:0] OP_WRITE_FIRST       = 8'h06;
  localparam logic [7:0] OP_WRITE_ONLY_IMM    = 8'h0B;
  localparam logic [7:0] OP_READ_REQUEST      = 8'h0C;
  localparam logic [7:0] OP_READ_RESP_FIRST   = 8'h0D;
  localparam logic [7:0] OP_READ_RESP_MIDDLE  = 8'h0E;
  localparam logic [7:0] OP_READ_RESP_LAST    = 8'h0F;
  localparam logic [7:0] OP_READ_RESP_ONLY    = 8'h10;
  localparam logic [7:0] OP_ACKNOWLEDGE       = 8'h11;
  localparam logic [7:0] OP_CNP               = 8'h81;

  // Link flit types
  localparam logic [3:0] FLIT_PACKET          = 4'h1;
  localparam logic [3:0] FLIT_END             = 4'h2;
  localparam logic [3:0] FLIT_COMPLETION      = 4'h3;
  localparam logic [3:0] FLIT_QP_SETUP        = 4'h4;
  localparam logic [3:0] FLIT_ACKED           = 4'h5;
  localparam logic [3:0] FLIT_ERROR           = 4'h6;
  localparam logic [3:0] FLIT_CNP_RECEIVED    = 4'h7;
  localparam logic [3:0] FLIT_GRANT           = 4'h8;
  localparam logic [3:0] FLIT_RESUME          = 4'h9;

  // Words from the link, as the bridge packs them
  localparam logic [1:0] LINK_CONTROL         = 2'd0;
  localparam logic [1:0] LINK_DATA            = 2'd1;
  localparam logic [1:0] LINK_END             = 2'd2;

  // QP states
  localparam logic [1:0] QP_FREE              = 2'd0;
  localparam logic [1:0] QP_READY             = 2'd1;
  localparam logic [1:0] QP_NAK_SENT          = 2'd2;
  localparam logic [1:0] QP_ERROR             = 2'd3;

  // Counter events, one bit each
  localparam int COUNT_RX_PACKETS     = 0;
  localparam int COUNT_RX_DROPPED     = 1;
  localparam int COUNT_RX_ERRORS      = 2;
  localparam int COUNT_ICRC_ERRORS    = 3;
  localparam int COUNT_SEQ_NAKS       = 4;
  localparam int COUNT_RNR_NAKS       = 5;
  localparam int COUNT_ACKS_SENT      = 6;
  localparam int COUNT_CNPS_SENT      = 7;
  localparam int COUNT_TX_PACKETS     = 8;
  localparam int COUNT_RETRIES        = 9;
  localparam int COUNT_CNPS_RECEIVED  = 10;
  localparam int COUNT_RETRY_FAILURES = 11;
  localparam int COUNT_EVENTS         = 12;

  // Parsed transport header of one received frame
  typedef struct packed {
    logic [1:0]   tag;
    logic [7:0]   opcode;
    logic [23:0]  qpn;
    logic [23:0]  psn;
    logic         ack_request;
    logic         ecn_ce;
    logic [31:0]  dma_length;
    logic [7:0]   syndrome;
    logic [23:0]  msn;
    logic [10:0]  length;
  } rx_header_t;

  // Addresses of one received frame, for the packet that answers it
  typedef struct packed {
    logic [47:0]  destination_mac;
    logic [47:0]  source_mac;
    logic         vlan;
    logic [15:0]  vlan_tci;
    logic         ipv6;
    logic [127:0] source_ip;
    logic [127:0] destination_ip;
    logic [15:0]  udp_source;
  } rx_address_t;

  // Checks of one received frame, known after its last beat
  typedef struct packed {
    logic [1:0]   tag;
    logic         frame_ok;
    logic         roce_ok;
    logic         icrc_ok;
  } rx_end_t;

  typedef enum logic [1:0] {
    RESP_ACK     = 2'd0,
    RESP_NAK_SEQ = 2'd1,
    RESP_NAK_RNR = 2'd2,
    RESP_CNP     = 2'd3
  } resp_kind_t;

  // Response that the QP unit asks for
  typedef struct packed {
    resp_kind_t   kind;
    logic [1:0]   tag;
    logic [7:0]   qpn;
    logic [23:0]  remote_qpn;
    logic [23:0]  psn;
    logic [23:0]  msn;
    logic [7:0]   syndrome;
    logic         hold;
  } resp_request_t;

endpackage

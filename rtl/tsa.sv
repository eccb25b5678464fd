// ==============================================================
// tsa.sv   transport speed adapter, top level
// ==============================================================

module tsa
  import tsa_pkg::*;
#(
  parameter int QP_CACHE_ENTRIES = 8
) (
  // MAC receive
  input  logic [255:0] mac_rx_tdata,
  input  logic [31:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic         mac_rx_tuser,
  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,

  // MAC transmit
  output logic [255:0] mac_tx_tdata,
  output logic [31:0]  mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready,
  output logic         mac_clk,

  // DMA feedthrough
  input  logic [511:0] dma_in_data,
  input  logic         dma_in_valid,
  output logic [511:0] dma_out_data,
  output logic         dma_out_valid,

  // Emulator link
  input  logic [127:0] emu_rx_data,
  input  logic         emu_rx_valid,
  output logic         emu_rx_credit,
  output logic [127:0] emu_tx_data,
  output logic         emu_tx_valid,
  input  logic         emu_tx_credit,

  // APB4
  input  logic [15:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Clocks and resets
  input  logic         clk_hi,
  input  logic         clk_lo,
  input  logic         clk_emu,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_ft_n,
  input  logic         rst_emu_n,
  input  logic         presetn,

  // Test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ============================================================
  // Clocks and resets
  // ============================================================

  logic clk_core;
  logic clk_ft;
  logic clk_link;
  logic clk_apb;
  logic clock_select;
  logic clock_lo_active;
  logic clock_switching;

  logic core_reset;
  logic ft_reset;
  logic link_reset;
  logic apb_reset;
  logic link_reset_core;
  logic core_reset_late;
  logic link_reset_core_late;
  logic link_reset_late;
  logic core_reset_apb;
  logic link_reset_apb;

  tsa_clocks u_clocks (
    .clk_hi          (clk_hi),
    .clk_lo          (clk_lo),
    .clk_emu         (clk_emu),
    .pclk            (pclk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .presetn         (presetn),
    .clock_select    (clock_select),
    .clk_core        (clk_core),
    .clk_ft          (clk_ft),
    .clk_link        (clk_link),
    .clk_apb         (clk_apb),
    .clock_lo_active (clock_lo_active),
    .clock_switching (clock_switching)
  );

  tsa_resets u_resets (
    .clk_core             (clk_core),
    .clk_ft               (clk_ft),
    .clk_link             (clk_link),
    .clk_apb              (clk_apb),
    .scan_mode            (scan_mode),
    .rst_core_n           (rst_core_n),
    .rst_ft_n             (rst_ft_n),
    .rst_emu_n            (rst_emu_n),
    .presetn              (presetn),
    .core_reset           (core_reset),
    .ft_reset             (ft_reset),
    .link_reset           (link_reset),
    .apb_reset            (apb_reset),
    .link_reset_core      (link_reset_core),
    .core_reset_late      (core_reset_late),
    .link_reset_core_late (link_reset_core_late),
    .link_reset_late      (link_reset_late),
    .core_reset_apb       (core_reset_apb),
    .link_reset_apb       (link_reset_apb)
  );

  assign mac_clk = clk_core;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ============================================================
  // Feedthrough
  // ============================================================

  tsa_feedthrough u_feedthrough (
    .clk       (clk_ft),
    .reset     (ft_reset),
    .in_data   (dma_in_data),
    .in_valid  (dma_in_valid),
    .out_data  (dma_out_data),
    .out_valid (dma_out_valid)
  );

  // ============================================================
  // Receive parser and ICRC check
  // ============================================================

  logic               rx_beat_valid;
  logic [255:0]       rx_beat_data;
  logic               rx_beat_first;
  logic               rx_beat_last;
  logic [1:0]         rx_beat_tag;
  logic               rx_header_valid;
  rx_header_t         rx_header;
  rx_address_t        rx_address;
  logic               rx_end_valid;
  rx_end_t            rx_end;
  logic               rx_ready;
  logic [COUNT_EVENTS-1:0] parser_events;

  tsa_rx_parser u_rx_parser (
    .clk             (clk_core),
    .reset           (core_reset),
    .rx_ready        (rx_ready),
    .mac_rx_tdata    (mac_rx_tdata),
    .mac_rx_tkeep    (mac_rx_tkeep),
    .mac_rx_tlast    (mac_rx_tlast),
    .mac_rx_tuser    (mac_rx_tuser),
    .mac_rx_tvalid   (mac_rx_tvalid),
    .mac_rx_tready   (mac_rx_tready),
    .beat_valid      (rx_beat_valid),
    .beat_data       (rx_beat_data),
    .beat_first      (rx_beat_first),
    .beat_last       (rx_beat_last),
    .beat_tag        (rx_beat_tag),
    .header_valid    (rx_header_valid),
    .header          (rx_header),
    .address         (rx_address),
    .end_valid       (rx_end_valid),
    .end_status      (rx_end),
    .events          (parser_events)
  );

  // ============================================================
  // Protocol engine: QP unit, staging buffer, reissue engine
  // ============================================================

  logic               resp_valid;
  resp_request_t      resp_request;
  logic               resp_claim;
  logic               resp_room;
  logic               resp_cnp_room;
  logic               resp_release_valid;
  logic [7:0]         resp_release_qpn;
  logic               resp_discard;

  logic               txq_valid;
  logic               txq_ready;
  logic [255:0]       txq_data;
  logic               txq_first;
  logic               txq_last;
  logic [10:0]        txq_length;
  logic               txq_ack_request;
  logic [7:0]         txq_qpn;
  logic               txq_request;
  logic               txq_cancel_valid;
  logic [7:0]         txq_cancel_qpn;
  logic               txq_started;
  logic               txq_dropped;
  logic               txq_sent;

  logic               to_link_valid;
  logic               to_link_ready;
  logic [255:0]       to_link_data;
  logic               to_link_two;
  logic               to_link_end;
  logic               from_link_valid;
  logic               from_link_ready;
  logic [255:0]       from_link_data;
  logic               from_link_two;
  logic [1:0]         from_link_kind;
  logic [2:0]         from_link_pages;
  logic               link_resume;
  logic [7:0]         link_resume_epoch;
  logic [6:0]         sent_end_report;

  logic [15:0]        cfg_timebase_hi;
  logic [15:0]        cfg_timebase_lo;
  logic [5:0]         cfg_retry_delay;
  logic [5:0]         cfg_rnr_delay;
  logic               qp_command_valid;
  logic               qp_command_ready;
  logic [1:0]         qp_command_op;
  logic [7:0]         qp_command_qpn;
  logic [127:0]       qp_command_record;
  logic               qp_read_valid;
  logic [127:0]       qp_read_record;
  logic [COUNT_EVENTS-1:0] engine_events;
  logic [COUNT_EVENTS-1:0] response_events;

  tsa_engine #(
    .QP_CACHE_ENTRIES (QP_CACHE_ENTRIES)
  ) u_engine (
    .clk                (clk_core),
    .reset              (core_reset),
    .reset_late         (core_reset_late),
    .link_reset         (link_reset_core_late),
    .clock_lo_active    (clock_lo_active),
    .rx_ready           (rx_ready),
    .beat_valid         (rx_beat_valid),
    .beat_data          (rx_beat_data),
    .beat_first         (rx_beat_first),
    .beat_last          (rx_beat_last),
    .beat_tag           (rx_beat_tag),
    .header_valid       (rx_header_valid),
    .header             (rx_header),
    .end_valid          (rx_end_valid),
    .end_status         (rx_end),
    .resp_valid         (resp_valid),
    .resp_request       (resp_request),
    .resp_claim         (resp_claim),
    .resp_room          (resp_room),
    .resp_cnp_room      (resp_cnp_room),
    .resp_release_valid (resp_release_valid),
    .resp_release_qpn   (resp_release_qpn),
    .resp_discard       (resp_discard),
    .txq_valid          (txq_valid),
    .txq_ready          (txq_ready),
    .txq_data           (txq_data),
    .txq_first          (txq_first),
    .txq_last           (txq_last),
    .txq_length         (txq_length),
    .txq_ack_request    (txq_ack_request),
    .txq_qpn            (txq_qpn),
    .txq_request        (txq_request),
    .txq_cancel_valid   (txq_cancel_valid),
    .txq_cancel_qpn     (txq_cancel_qpn),
    .txq_started        (txq_started),
    .txq_dropped        (txq_dropped),
    .txq_sent           (txq_sent),
    .to_link_valid      (to_link_valid),
    .to_link_ready      (to_link_ready),
    .to_link_data       (to_link_data),
    .to_link_two        (to_link_two),
    .to_link_end        (to_link_end),
    .sent_end_report    (sent_end_report),
    .from_link_valid    (from_link_valid),
    .from_link_ready    (from_link_ready),
    .from_link_data     (from_link_data),
    .from_link_two      (from_link_two),
    .from_link_kind     (from_link_kind),
    .from_link_pages    (from_link_pages),
    .link_resume        (link_resume),
    .link_resume_epoch  (link_resume_epoch),
    .cfg_timebase_hi    (cfg_timebase_hi),
    .cfg_timebase_lo    (cfg_timebase_lo),
    .cfg_retry_delay    (cfg_retry_delay),
    .cfg_rnr_delay      (cfg_rnr_delay),
    .qp_command_valid   (qp_command_valid),
    .qp_command_ready   (qp_command_ready),
    .qp_command_op      (qp_command_op),
    .qp_command_qpn     (qp_command_qpn),
    .qp_command_record  (qp_command_record),
    .qp_read_valid      (qp_read_valid),
    .qp_read_record     (qp_read_record),
    .events             (engine_events)
  );

  // ============================================================
  // Response generator and transmit scheduler
  // ============================================================

  logic               rsp_beat_valid;
  logic               rsp_beat_ready;
  logic [255:0]       rsp_beat_data;
  logic               rsp_beat_first;
  logic               rsp_beat_last;
  logic [10:0]        rsp_length;

  tsa_resp_gen u_resp_gen (
    .clk                (clk_core),
    .reset              (core_reset),
    .header_valid       (rx_header_valid),
    .header             (rx_header),
    .address            (rx_address),
    .resp_valid         (resp_valid),
    .resp_request       (resp_request),
    .resp_claim         (resp_claim),
    .resp_room          (resp_room),
    .resp_cnp_room      (resp_cnp_room),
    .resp_release_valid (resp_release_valid),
    .resp_release_qpn   (resp_release_qpn),
    .resp_discard       (resp_discard),
    .cfg_rnr_delay      (cfg_rnr_delay),
    .beat_valid         (rsp_beat_valid),
    .beat_ready         (rsp_beat_ready),
    .beat_data          (rsp_beat_data),
    .beat_first         (rsp_beat_first),
    .beat_last          (rsp_beat_last),
    .length             (rsp_length),
    .events             (response_events)
  );

  tsa_tx_sched u_tx_sched (
    .clk             (clk_core),
    .reset           (core_reset),
    .rsp_valid       (rsp_beat_valid),
    .rsp_ready       (rsp_beat_ready),
    .rsp_data        (rsp_beat_data),
    .rsp_first       (rsp_beat_first),
    .rsp_last        (rsp_beat_last),
    .rsp_length      (rsp_length),
    .txq_valid       (txq_valid),
    .txq_ready       (txq_ready),
    .txq_data        (txq_data),
    .txq_first       (txq_first),
    .txq_last        (txq_last),
    .txq_length      (txq_length),
    .txq_ack_request (txq_ack_request),
    .txq_qpn         (txq_qpn),
    .txq_request     (txq_request),
    .cancel_valid    (txq_cancel_valid),
    .cancel_qpn      (txq_cancel_qpn),
    .txq_started     (txq_started),
    .txq_dropped     (txq_dropped),
    .txq_sent        (txq_sent),
    .mac_tx_tdata    (mac_tx_tdata),
    .mac_tx_tkeep    (mac_tx_tkeep),
    .mac_tx_tlast    (mac_tx_tlast),
    .mac_tx_tvalid   (mac_tx_tvalid),
    .mac_tx_tready   (mac_tx_tready)
  );

  // ============================================================
  // Emulator bridge
  // ============================================================

  tsa_emu_bridge u_emu_bridge (
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .core_reset_late      (core_reset_late),
    .link_reset_core      (link_reset_core),
    .link_reset_core_late (link_reset_core_late),
    .clk_link             (clk_link),
    .link_reset           (link_reset),
    .link_reset_late      (link_reset_late),
    .to_link_valid        (to_link_valid),
    .to_link_ready        (to_link_ready),
    .to_link_data         (to_link_data),
    .to_link_two          (to_link_two),
    .to_link_end          (to_link_end),
    .from_link_valid      (from_link_valid),
    .from_link_ready      (from_link_ready),
    .from_link_data       (from_link_data),
    .from_link_two        (from_link_two),
    .from_link_kind       (from_link_kind),
    .from_link_pages      (from_link_pages),
    .link_resume          (link_resume),
    .link_resume_epoch    (link_resume_epoch),
    .sent_end_report      (sent_end_report),
    .emu_rx_data          (emu_rx_data),
    .emu_rx_valid         (emu_rx_valid),
    .emu_rx_credit        (emu_rx_credit),
    .emu_tx_data          (emu_tx_data),
    .emu_tx_valid         (emu_tx_valid),
    .emu_tx_credit        (emu_tx_credit)
  );

  // ============================================================
  // Register file
  // ============================================================

  tsa_regs u_regs (
    .clk_apb           (clk_apb),
    .apb_reset         (apb_reset),
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .core_reset_apb    (core_reset_apb),
    .link_reset_apb    (link_reset_apb),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clock_select      (clock_select),
    .clock_lo_active   (clock_lo_active),
    .clock_switching   (clock_switching),
    .cfg_timebase_hi   (cfg_timebase_hi),
    .cfg_timebase_lo   (cfg_timebase_lo),
    .cfg_retry_delay   (cfg_retry_delay),
    .cfg_rnr_delay     (cfg_rnr_delay),
    .qp_command_valid  (qp_command_valid),
    .qp_command_ready  (qp_command_ready),
    .qp_command_op     (qp_command_op),
    .qp_command_qpn    (qp_command_qpn),
    .qp_command_record (qp_command_record),
    .qp_read_valid     (qp_read_valid),
    .qp_read_record    (qp_read_record),
    .events            ({response_events, engine_events, parser_events})
  );

endmodule

// ==============================================================
// tsa_engine.sv   protocol engine: QP unit, staging, reissue
// ==============================================================

module tsa_engine
  import tsa_pkg::*;
#(
  parameter int QP_CACHE_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    reset_late,
  input  logic                    link_reset,
  input  logic                    clock_lo_active,
  output logic                    rx_ready,

  // Receive parser
  input  logic                    beat_valid,
  input  logic [255:0]            beat_data,
  input  logic                    beat_first,
  input  logic                    beat_last,
  input  logic [1:0]              beat_tag,
  input  logic                    header_valid,
  input  rx_header_t              header,
  input  logic                    end_valid,
  input  rx_end_t                 end_status,

  // Response generator
  output logic                    resp_valid,
  output resp_request_t           resp_request,
  output logic                    resp_claim,
  input  logic                    resp_room,
  input  logic                    resp_cnp_room,
  output logic                    resp_release_valid,
  output logic [7:0]              resp_release_qpn,
  output logic                    resp_discard,

  // Transmit scheduler
  output logic                    txq_valid,
  input  logic                    txq_ready,
  output logic [255:0]            txq_data,
  output logic                    txq_first,
  output logic                    txq_last,
  output logic [10:0]             txq_length,
  output logic                    txq_ack_request,
  output logic [7:0]              txq_qpn,
  output logic                    txq_request,
  output logic                    txq_cancel_valid,
  output logic [7:0]              txq_cancel_qpn,
  input  logic                    txq_started,
  input  logic                    txq_dropped,
  input  logic                    txq_sent,

  // Emulator bridge
  output logic                    to_link_valid,
  input  logic                    to_link_ready,
  output logic [255:0]            to_link_data,
  output logic                    to_link_two,
  output logic                    to_link_end,
  input  logic [6:0]              sent_end_report,
  input  logic                    from_link_valid,
  output logic                    from_link_ready,
  input  logic [255:0]            from_link_data,
  input  logic                    from_link_two,
  input  logic [1:0]              from_link_kind,
  input  logic [2:0]              from_link_pages,
  input  logic                    link_resume,
  input  logic [7:0]              link_resume_epoch,

  // Registers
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

  // ============================================================
  // Internal signals
  // ============================================================

  logic                    frame_room_valid;
  logic [1:0]              frame_room_tag;
  logic                    frame_room;

  logic                    verdict_valid;
  logic [1:0]              verdict_tag;
  logic                    verdict_deliver;
  logic [7:0]              verdict_qpn;
  logic [23:0]             verdict_psn;
  logic [7:0]              verdict_opcode;
  logic [10:0]             verdict_length;
  logic                    verdict_duplicate;

  logic                    read_entry_valid;
  logic [7:0]              read_entry_qpn;
  logic [23:0]             read_entry_psn;
  logic [23:0]             read_entry_count;
  logic                    read_entry_duplicate;
  logic                    read_cancel;
  logic                    read_room;
  logic                    notice_valid;
  logic [1:0]              notice_kind;
  logic [7:0]              notice_qpn;
  logic [23:0]             notice_psn;
  logic                    notice_room;

  logic                    link_event_valid;
  logic [127:0]            link_event_flit;
  logic                    link_event_taken;

  logic                    append_valid;
  logic [7:0]              append_qpn;
  logic [5:0]              append_page;
  logic [23:0]             append_psn;
  logic                    append_response;
  logic                    append_read;
  logic                    append_taken;
  logic                    append_result_valid;
  logic [5:0]              append_result_page;
  logic                    append_result_keep;
  logic                    append_result_link;
  logic [5:0]              append_result_tail;
  logic                    append_result_ack_request;
  logic                    walk_valid;
  logic [7:0]              walk_qpn;
  logic [5:0]              walk_head;
  logic [23:0]             walk_limit;
  logic [2:0]              walk_mode;
  logic                    walk_done_valid;
  logic [7:0]              walk_done_qpn;
  logic [5:0]              walk_done_head;
  logic                    walk_done_empty;
  logic                    walk_done_taken;
  logic [63:0]             packet_waiting;
  logic [63:0]             packet_rnr;
  logic                    done_valid;
  logic [7:0]              done_qpn;
  logic                    done_read;
  logic                    done_taken;

  logic                    rx_record_valid;
  logic [8:0]              rx_head_line;
  logic                    rx_head_pop;
  logic [5:0]              rx_head_lines;
  logic                    rx_free_pop;
  logic [5:0]              rx_free_lines;
  logic                    rx_rewind;
  logic                    rx_read_valid;
  logic [8:0]              rx_read_line;
  logic                    rx_read_accept;
  logic                    rx_read_data_valid;
  logic [255:0]            rx_read_data;

  logic                    match_valid;
  logic [7:0]              match_qpn;
  logic [23:0]             match_psn;
  logic                    match_ready;
  logic                    match_hit;
  logic                    match_last;

  logic [COUNT_EVENTS-1:0] qp_events;
  logic [COUNT_EVENTS-1:0] staging_events;
  logic [COUNT_EVENTS-1:0] reissue_events;

  // ============================================================
  // QP unit
  // ============================================================

  tsa_qp_unit #(
    .QP_CACHE_ENTRIES (QP_CACHE_ENTRIES)
  ) u_qp_unit (
    .clk                       (clk),
    .reset                     (reset),
    .clock_lo_active           (clock_lo_active),
    .rx_ready                  (rx_ready),
    .header_valid              (header_valid),
    .header                    (header),
    .end_valid                 (end_valid),
    .end_status                (end_status),
    .frame_room_valid          (frame_room_valid),
    .frame_room_tag            (frame_room_tag),
    .frame_room                (frame_room),
    .resp_valid                (resp_valid),
    .resp_request              (resp_request),
    .resp_claim                (resp_claim),
    .resp_room                 (resp_room),
    .resp_cnp_room             (resp_cnp_room),
    .resp_release_valid        (resp_release_valid),
    .resp_release_qpn          (resp_release_qpn),
    .resp_discard              (resp_discard),
    .verdict_valid             (verdict_valid),
    .verdict_tag               (verdict_tag),
    .verdict_deliver           (verdict_deliver),
    .verdict_qpn               (verdict_qpn),
    .verdict_psn               (verdict_psn),
    .verdict_opcode            (verdict_opcode),
    .verdict_length            (verdict_length),
    .verdict_duplicate         (verdict_duplicate),
    .read_entry_valid          (read_entry_valid),
    .read_entry_qpn            (read_entry_qpn),
    .read_entry_psn            (read_entry_psn),
    .read_entry_count          (read_entry_count),
    .read_entry_duplicate      (read_entry_duplicate),
    .read_cancel               (read_cancel),
    .read_room                 (read_room),
    .notice_valid              (notice_valid),
    .notice_kind               (notice_kind),
    .notice_qpn                (notice_qpn),
    .notice_psn                (notice_psn),
    .notice_room               (notice_room),
    .link_event_valid          (link_event_valid),
    .link_event_flit           (link_event_flit),
    .link_event_taken          (link_event_taken),
    .append_valid              (append_valid),
    .append_qpn                (append_qpn),
    .append_page               (append_page),
    .append_psn                (append_psn),
    .append_response           (append_response),
    .append_read               (append_read),
    .append_taken              (append_taken),
    .append_result_valid       (append_result_valid),
    .append_result_page        (append_result_page),
    .append_result_keep        (append_result_keep),
    .append_result_link        (append_result_link),
    .append_result_tail        (append_result_tail),
    .append_result_ack_request (append_result_ack_request),
    .walk_valid                (walk_valid),
    .walk_qpn                  (walk_qpn),
    .walk_head                 (walk_head),
    .walk_limit                (walk_limit),
    .walk_mode                 (walk_mode),
    .walk_done_valid           (walk_done_valid),
    .walk_done_qpn             (walk_done_qpn),
    .walk_done_head            (walk_done_head),
    .walk_done_empty           (walk_done_empty),
    .walk_done_taken           (walk_done_taken),
    .packet_waiting            (packet_waiting),
    .packet_rnr                (packet_rnr),
    .done_valid                (done_valid),
    .done_qpn                  (done_qpn),
    .done_read                 (done_read),
    .done_taken                (done_taken),
    .cfg_timebase_hi           (cfg_timebase_hi),
    .cfg_timebase_lo           (cfg_timebase_lo),
    .cfg_retry_delay           (cfg_retry_delay),
    .cfg_rnr_delay             (cfg_rnr_delay),
    .qp_command_valid          (qp_command_valid),
    .qp_command_ready          (qp_command_ready),
    .qp_command_op             (qp_command_op),
    .qp_command_qpn            (qp_command_qpn),
    .qp_command_record         (qp_command_record),
    .qp_read_valid             (qp_read_valid),
    .qp_read_record            (qp_read_record),
    .events                    (qp_events)
  );

  // ============================================================
  // Staging buffer
  // ============================================================

  logic                    grant_valid;
  logic [6:0]              grant_request;
  logic [6:0]              grant_response;
  logic [7:0]              grant_epoch;
  logic                    grant_taken;

  tsa_staging u_staging (
    .clk                       (clk),
    .reset                     (reset),
    .link_reset                (link_reset),
    .enable                    (rx_ready),
    .beat_valid                (beat_valid),
    .beat_data                 (beat_data),
    .beat_first                (beat_first),
    .beat_last                 (beat_last),
    .beat_tag                  (beat_tag),
    .frame_room_valid          (frame_room_valid),
    .frame_room_tag            (frame_room_tag),
    .frame_room                (frame_room),
    .verdict_valid             (verdict_valid),
    .verdict_tag               (verdict_tag),
    .verdict_deliver           (verdict_deliver),
    .verdict_qpn               (verdict_qpn),
    .verdict_psn               (verdict_psn),
    .verdict_opcode            (verdict_opcode),
    .verdict_length            (verdict_length),
    .verdict_duplicate         (verdict_duplicate),
    .rx_record_valid           (rx_record_valid),
    .rx_head_line              (rx_head_line),
    .rx_head_pop               (rx_head_pop),
    .rx_head_lines             (rx_head_lines),
    .rx_free_pop               (rx_free_pop),
    .rx_free_lines             (rx_free_lines),
    .rx_rewind                 (rx_rewind),
    .rx_read_valid             (rx_read_valid),
    .rx_read_line              (rx_read_line),
    .rx_read_accept            (rx_read_accept),
    .rx_read_data_valid        (rx_read_data_valid),
    .rx_read_data              (rx_read_data),
    .from_link_valid           (from_link_valid),
    .from_link_ready           (from_link_ready),
    .from_link_data            (from_link_data),
    .from_link_two             (from_link_two),
    .from_link_kind            (from_link_kind),
    .from_link_pages           (from_link_pages),
    .link_resume               (link_resume),
    .link_resume_epoch         (link_resume_epoch),
    .link_event_valid          (link_event_valid),
    .link_event_flit           (link_event_flit),
    .link_event_taken          (link_event_taken),
    .append_valid              (append_valid),
    .append_qpn                (append_qpn),
    .append_page               (append_page),
    .append_psn                (append_psn),
    .append_response           (append_response),
    .append_read               (append_read),
    .append_taken              (append_taken),
    .append_result_valid       (append_result_valid),
    .append_result_page        (append_result_page),
    .append_result_keep        (append_result_keep),
    .append_result_link        (append_result_link),
    .append_result_tail        (append_result_tail),
    .append_result_ack_request (append_result_ack_request),
    .walk_valid                (walk_valid),
    .walk_qpn                  (walk_qpn),
    .walk_head                 (walk_head),
    .walk_limit                (walk_limit),
    .walk_mode                 (walk_mode),
    .walk_done_valid           (walk_done_valid),
    .walk_done_qpn             (walk_done_qpn),
    .walk_done_head            (walk_done_head),
    .walk_done_empty           (walk_done_empty),
    .walk_done_taken           (walk_done_taken),
    .packet_waiting            (packet_waiting),
    .packet_rnr                (packet_rnr),
    .done_valid                (done_valid),
    .done_qpn                  (done_qpn),
    .done_read                 (done_read),
    .done_taken                (done_taken),
    .match_valid               (match_valid),
    .match_qpn                 (match_qpn),
    .match_psn                 (match_psn),
    .match_ready               (match_ready),
    .match_hit                 (match_hit),
    .match_last                (match_last),
    .txq_valid                 (txq_valid),
    .txq_ready                 (txq_ready),
    .txq_data                  (txq_data),
    .txq_first                 (txq_first),
    .txq_last                  (txq_last),
    .txq_length                (txq_length),
    .txq_ack_request           (txq_ack_request),
    .txq_qpn                   (txq_qpn),
    .txq_request               (txq_request),
    .cancel_valid              (txq_cancel_valid),
    .cancel_qpn                (txq_cancel_qpn),
    .txq_started               (txq_started),
    .txq_dropped               (txq_dropped),
    .txq_sent                  (txq_sent),
    .grant_valid               (grant_valid),
    .grant_request             (grant_request),
    .grant_response            (grant_response),
    .grant_epoch               (grant_epoch),
    .grant_taken               (grant_taken),
    .events                    (staging_events)
  );

  // ============================================================
  // Reissue engine
  // ============================================================

  tsa_reissue u_reissue (
    .clk                  (clk),
    .reset                (reset),
    .reset_late           (reset_late),
    .link_reset           (link_reset),
    .rx_record_valid      (rx_record_valid),
    .rx_head_line         (rx_head_line),
    .rx_head_pop          (rx_head_pop),
    .rx_head_lines        (rx_head_lines),
    .rx_free_pop          (rx_free_pop),
    .rx_free_lines        (rx_free_lines),
    .rx_rewind            (rx_rewind),
    .rx_read_valid        (rx_read_valid),
    .rx_read_line         (rx_read_line),
    .rx_read_accept       (rx_read_accept),
    .rx_read_data_valid   (rx_read_data_valid),
    .rx_read_data         (rx_read_data),
    .to_link_valid        (to_link_valid),
    .to_link_ready        (to_link_ready),
    .to_link_data         (to_link_data),
    .to_link_two          (to_link_two),
    .to_link_end          (to_link_end),
    .sent_end_report      (sent_end_report),
    .read_entry_valid     (read_entry_valid),
    .read_entry_qpn       (read_entry_qpn),
    .read_entry_psn       (read_entry_psn),
    .read_entry_count     (read_entry_count),
    .read_entry_duplicate (read_entry_duplicate),
    .read_cancel          (read_cancel),
    .read_room            (read_room),
    .match_valid          (match_valid),
    .match_qpn            (match_qpn),
    .match_psn            (match_psn),
    .match_ready          (match_ready),
    .match_hit            (match_hit),
    .match_last           (match_last),
    .notice_valid         (notice_valid),
    .notice_kind          (notice_kind),
    .notice_qpn           (notice_qpn),
    .notice_psn           (notice_psn),
    .notice_room          (notice_room),
    .grant_valid          (grant_valid),
    .grant_request        (grant_request),
    .grant_response       (grant_response),
    .grant_epoch          (grant_epoch),
    .grant_taken          (grant_taken),
    .events               (reissue_events)
  );

  // ============================================================
  // Counter events
  // ============================================================

  // The QP unit and the reissue engine both count RX_DROPPED. Pulses that
  // meet in one cycle are kept in a count and sent one a cycle, so that the
  // merged vector loses none.
  logic [2:0] dropped_pending_q;
  logic [1:0] dropped_new;
  logic [3:0] dropped_total;

  assign dropped_new   = {1'b0, qp_events[COUNT_RX_DROPPED]} + {1'b0, reissue_events[COUNT_RX_DROPPED]};
  assign dropped_total = {1'b0, dropped_pending_q} + {2'd0, dropped_new};

  always_ff @(posedge clk) begin
    if (reset)
      dropped_pending_q <= '0;
    else if (dropped_total != 4'd0)
      dropped_pending_q <= 3'(dropped_total - 4'd1);
  end

  always_comb begin
    events                   = qp_events | staging_events | reissue_events;
    events[COUNT_RX_DROPPED] = dropped_total != 4'd0;
  end

endmodule

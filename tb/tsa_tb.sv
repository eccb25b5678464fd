// ==============================================================
// tsa_tb.sv   self-checking top-level testbench
// ==============================================================

`timescale 1ns/1ps

// Clock periods and waits come from plusargs and programs
// verilator lint_off ZERODLY

module tsa_tb;

  import tsa_tb_pkg::*;

  // ============================================================
  // Items passed between the program, the drivers and the checks
  // ============================================================

  class Delivery;
    logic [127:0] flits[$];
    bit           optional;
    bit           pre_reset;
    int           group;
    int           window;
    int           beats;
  endclass

  class Response;
    int           qpn;
    int           kind;
    logic [23:0]  psn;
    int           group;
    bit           covered;
    bit           used;
    bit           held;
    longint       registered;
    bytes_t       data;
  endclass

  class RxItem;
    bytes_t       data;
    int           gap;
    bit           tuser;
    bit           probe;
    int           window;
    bit           window_first;
    bit           window_last;
    bit           reset_probe;
    bit           from_peer;
    Delivery      deliveries[$];
    Response      responses[$];
    logic [127:0] notices[$];
  endclass

  class EmuMessage;
    logic [127:0] flits[$];
    bit           expected;
  endclass

  // A READ accepted from the fabric whose last response has not left yet
  class OpenRead;
    logic [23:0]  first;
    int           count;
    int           sent;
  endclass

  class TxExpect;
    int           qpn;
    int           role;
    logic [23:0]  psn;
    bytes_t       data;
  endclass

  // ============================================================
  // Clocks and ports
  // ============================================================

  real period_hi_ns = 1.0;
  real period_lo_ns = 1.6;
  real period_emu_ns = 5.0;
  real period_apb_ns = 10.0;
  real period_scan_ns = 10.0;

  logic clk_hi = 0;
  logic clk_lo = 0;
  logic clk_emu = 0;
  logic pclk = 0;
  logic scan_clk = 0;

  logic rst_core_n = 0;
  logic rst_ft_n = 0;
  logic rst_emu_n = 0;
  logic presetn = 0;

  logic [255:0] mac_rx_tdata = '0;
  logic [31:0]  mac_rx_tkeep = '0;
  logic         mac_rx_tlast = 0;
  logic         mac_rx_tuser = 0;
  logic         mac_rx_tvalid = 0;
  logic         mac_rx_tready;
  logic [255:0] mac_tx_tdata;
  logic [31:0]  mac_tx_tkeep;
  logic         mac_tx_tlast;
  logic         mac_tx_tvalid;
  logic         mac_tx_tready = 0;
  logic         mac_clk;

  logic [511:0] dma_in_data = '0;
  logic         dma_in_valid = 0;
  logic [511:0] dma_out_data;
  logic         dma_out_valid;

  logic [127:0] emu_rx_data = '0;
  logic         emu_rx_valid = 0;
  logic         emu_rx_credit;
  logic [127:0] emu_tx_data;
  logic         emu_tx_valid;
  logic         emu_tx_credit = 0;

  logic [15:0]  apb_paddr = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  tsa dut (
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tkeep  (mac_rx_tkeep),
    .mac_rx_tlast  (mac_rx_tlast),
    .mac_rx_tuser  (mac_rx_tuser),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_tready (mac_rx_tready),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tkeep  (mac_tx_tkeep),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready),
    .mac_clk       (mac_clk),
    .dma_in_data   (dma_in_data),
    .dma_in_valid  (dma_in_valid),
    .dma_out_data  (dma_out_data),
    .dma_out_valid (dma_out_valid),
    .emu_rx_data   (emu_rx_data),
    .emu_rx_valid  (emu_rx_valid),
    .emu_rx_credit (emu_rx_credit),
    .emu_tx_data   (emu_tx_data),
    .emu_tx_valid  (emu_tx_valid),
    .emu_tx_credit (emu_tx_credit),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .clk_emu       (clk_emu),
    .pclk          (pclk),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_ft_n      (rst_ft_n),
    .rst_emu_n     (rst_emu_n),
    .presetn       (presetn),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Sources start at unrelated phases
  // Each source other than clk_hi is delayed by a fraction of its period drawn
  // from +phase_seed (default: a hash of the run's name), so that every run
  // meets its crossings at another phase and repeats it exactly.
  int unsigned phase_seed = 0;
  real         phase_lo_ns;
  real         phase_emu_ns;
  real         phase_apb_ns;

  function automatic real phase_draw(int unsigned seed, int unsigned source, real period);
    int unsigned mixed;
    mixed = (seed ^ (source * 32'h9e3779b9)) * 32'h85ebca6b;
    mixed = (mixed ^ (mixed >> 13)) * 32'hc2b2ae35;
    mixed = mixed ^ (mixed >> 16);
    return period * real'(mixed % 1000) / 1000.0;
  endfunction

  initial begin
    string run_name;
    run_name = "workload";
    void'($value$plusargs("test=%s", run_name));
    foreach (run_name[i]) phase_seed = phase_seed * 31 + int'(run_name[i]);
    void'($value$plusargs("phase_seed=%d", phase_seed));
    phase_lo_ns  = phase_draw(phase_seed, 1, period_lo_ns);
    phase_emu_ns = phase_draw(phase_seed, 2, period_emu_ns);
    phase_apb_ns = phase_draw(phase_seed, 3, period_apb_ns);
    $display("clock phases: seed %0d, clk_lo +%0.3f ns, clk_emu +%0.3f ns, pclk +%0.3f ns",
             phase_seed, phase_lo_ns, phase_emu_ns, phase_apb_ns);
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_hi_ns));
    #0.137;
    forever #(period_hi_ns / 2.0) clk_hi = ~clk_hi;
  end

  initial begin
    #0.411;
    #(phase_lo_ns);
    forever #(period_lo_ns / 2.0) clk_lo = ~clk_lo;
  end

  initial begin
    #1.093;
    #(phase_emu_ns);
    forever #(period_emu_ns / 2.0) clk_emu = ~clk_emu;
  end

  initial begin
    #2.71;
    #(phase_apb_ns);
    forever #(period_apb_ns / 2.0) pclk = ~pclk;
  end

  // scan_clk runs in antiphase with pclk, so that any scan mux that lets it
  // through while scan_mode is 0 leaves its domain without a clock edge
  initial begin
    #(2.71 + period_apb_ns / 2.0);
    #(phase_apb_ns);
    forever #(period_scan_ns / 2.0) scan_clk = ~scan_clk;
  end

  // ============================================================
  // Errors and run control
  // ============================================================

  int    error_count = 0;
  string test_name = "workload";
  bit    checks_armed = 0;

  // The first 40 errors are printed; the run goes on so that later checks and
  // the figures still report.
  int print_limit = 40;
  int error_limit = 2000;

  task automatic fail(string message);
    error_count++;
    if (error_count <= print_limit)
      $display("ERROR %0t ns: %s", $realtime, message);
    if (error_count >= error_limit) finish_run();
  endtask

  task automatic finish_run();
    foreach (check_judged[name]) begin
      $display("CHECK %s judged %0d, %0d at the last entry, %0d errors", name,
               check_judged[name], check_at_limit[name], check_errors[name]);
      error_count += check_errors[name];
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("testbench checks failed");
    end
    $finish;
  endtask

  function automatic real magnitude(real value);
    return value < 0 ? -value : value;
  endfunction

  // Core cycle count, on the forwarded core clock
  longint core_cycle = 0;
  always @(posedge mac_clk) core_cycle <= core_cycle + 1;

  longint emu_edge = 0;
  always @(posedge clk_emu) emu_edge <= emu_edge + 1;

  longint apb_edge = 0;
  always @(posedge pclk) apb_edge <= apb_edge + 1;

  longint ft_edge = 0;
  always @(posedge clk_hi) ft_edge <= ft_edge + 1;

  // Reset state as the checks see it
  bit core_in_reset = 1;
  bit link_in_reset = 1;
  bit ft_in_reset = 1;
  bit abort_ok = 0;
  bit lossy = 0;
  bit trace = 0;

  // Registers reset synchronously from the synchronizer, so outputs are judged
  // from the second edge after a reset is asserted.
  bit core_reset_seen = 0;
  bit link_reset_seen = 0;
  bit ft_reset_seen = 0;

  // ============================================================
  // mac_clk pulses
  // ============================================================

  realtime mac_rise = 0;
  realtime mac_fall = 0;
  realtime narrowest_high = 1000.0;
  realtime narrowest_low = 1000.0;
  realtime rise_times[$];
  bit      record_rises = 0;

  always @(posedge mac_clk) begin
    if (checks_armed && mac_fall > 0) begin
      if ($realtime - mac_fall < narrowest_low)
        narrowest_low = $realtime - mac_fall;
      if ($realtime - mac_fall < 0.450)
        fail($sformatf("mac_clk low pulse of %0.3f ns", $realtime - mac_fall));
    end
    mac_rise = $realtime;
    if (record_rises)
      rise_times.push_back($realtime);
  end

  always @(negedge mac_clk) begin
    if (checks_armed && mac_rise > 0) begin
      if ($realtime - mac_rise < narrowest_high)
        narrowest_high = $realtime - mac_rise;
      if ($realtime - mac_rise < 0.450)
        fail($sformatf("mac_clk high pulse of %0.3f ns", $realtime - mac_rise));
    end
    mac_fall = $realtime;
  end

  // ============================================================
  // APB requester
  // ============================================================

  bit apb_busy = 0;

  task automatic apb_lock();
    while (apb_busy) @(negedge pclk);
    apb_busy = 1;
  endtask

  task automatic apb_unlock();
    apb_busy = 0;
  endtask

  // One transfer; the caller holds the lock. done_time is the completing edge.
  int apb_qp_index = 0;

  task automatic apb_transfer(bit write, logic [15:0] address, logic [31:0] wdata,
                              logic [3:0] strobe, output logic [31:0] rdata,
                              output bit slverr, output realtime done_time);
    int waits;

    // A set-up or tear-down frees the QP's pages
    if (write && address == 16'h080) apb_qp_index = int'(wdata[7:0]);
    if (write && address == 16'h094 && wdata[1:0] inside {2'd1, 2'd3}) free_qp(apb_qp_index);

    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'b010;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      #0.001;
      if (apb_pready === 1'b1) break;
      if (++waits > 2000) begin
        fail($sformatf("APB access to 0x%03x never completed", address));
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr === 1'b1;
    @(posedge pclk);
    done_time = $realtime;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                           bit expect_error);
    logic [31:0] rdata;
    bit slverr;
    realtime done_time;
    apb_lock();
    apb_transfer(1, address, data, strobe, rdata, slverr, done_time);
    apb_unlock();
    if (slverr != expect_error)
      fail($sformatf("APB write 0x%03x: PSLVERR %0d, expected %0d", address, slverr, expect_error));
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data, input bit expect_error);
    bit slverr;
    realtime done_time;
    apb_lock();
    apb_transfer(0, address, 32'h0, 4'h0, data, slverr, done_time);
    apb_unlock();
    if (slverr != expect_error)
      fail($sformatf("APB read 0x%03x: PSLVERR %0d, expected %0d", address, slverr, expect_error));
  endtask

  task automatic apb_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                           bit expect_error);
    logic [31:0] data;
    apb_read(address, data, expect_error);
    if (!expect_error && ((data ^ expected) & mask) != 0)
      fail($sformatf("APB read 0x%03x: 0x%08x, expected 0x%08x under mask 0x%08x",
                     address, data, expected, mask));
  endtask

  // ============================================================
  // Expectations
  // ============================================================

  Response  response_list[256][$];
  TxExpect  request_list[256][$];
  TxExpect  read_response_list[256][$];
  Delivery      delivery_queue[$];
  logic [127:0] notice_queue[$];

  // Fabric peer state
  int          peer_mode[256];
  logic [23:0] peer_target[256];
  logic [23:0] peer_epsn[256];
  bit          peer_nak_sent[256];
  logic [23:0] peer_bound[256];
  bit          peer_have_bound[256];
  logic [23:0] peer_msn[256];
  int          peer_skip[256];
  int          peer_taken[256];
  bit          peer_rnr_armed[256];
  logic [23:0] peer_rnr_psn[256];

  // ============================================================
  // MAC receive driver
  // ============================================================

  RxItem   rx_queue[$];

  // The fabric peer's frames go ahead of program frames that are still
  // waiting, because a long burst would otherwise hold its answers back
  // past the block's retry deadlines.
  RxItem   peer_queue[$];
  RxItem   rx_current;
  int      rx_beat = 0;
  int      rx_gap_left = 0;
  bit      rx_flush = 0;
  longint  rx_beats_accepted = 0;
  int      peer_frames = 0;
  longint  reset_probe_cycle = -1;
  longint  reset_probe_presented = -1;

  // Measurement windows: 1 hi beats, 2 lo beats, 3 hi packets, 4 lo packets
  longint  window_start[1:4];
  longint  window_beats[1:4];
  longint  window_cycles[1:4];
  longint  window_packets[1:4];
  longint  window_first_beat[1:4];
  longint  window_accepted[1:4];
  longint  window_accepted_beats[1:4];
  longint  window_last_first[1:4];
  bit      window_open[1:4];

  // Latency probes
  int      probe_qpn[$];
  logic [23:0] probe_psn[$];
  longint  probe_cycle[$];
  longint  worst_latency = -1;
  int      latency_samples = 0;

  initial begin
    for (int w = 1; w <= 4; w++) begin
      window_beats[w] = 0;
      window_cycles[w] = 0;
      window_packets[w] = 0;
      window_open[w] = 0;
      window_accepted[w] = 0;
      window_accepted_beats[w] = 0;
    end
  end

  task automatic register_item(RxItem item);
    header_t h;
    if (item.from_peer) peer_frames++;
    if (trace) begin
      h = parse(item.data);
      $display("%0t rx opcode 0x%02x qp 0x%06x psn 0x%06x bytes %0d peer %0d cycle %0d", $realtime,
               h.opcode, h.qpn, h.psn, item.data.size(), item.from_peer, core_cycle + 1);
    end
    foreach (item.deliveries[i]) begin
      if (item.deliveries[i].flits[0][71:64] == 8'h0C && !item.deliveries[i].optional)
        open_read(item);
      item.deliveries[i].window = item.window;
      item.deliveries[i].beats = (item.data.size() + 31) / 32;
      delivery_queue.push_back(item.deliveries[i]);
    end
    foreach (item.responses[i]) begin
      item.responses[i].registered = core_cycle + 1;
      item.responses[i].held = item.responses[i].kind != KIND_CNP && open_reads[item.responses[i].qpn].size() > 0;
      response_list[item.responses[i].qpn].push_back(item.responses[i]);
    end
    foreach (item.notices[i])
      notice_queue.push_back(item.notices[i]);
    if (item.probe) begin
      h = parse(item.data);
      probe_qpn.push_back(int'(h.qpn));
      probe_psn.push_back(h.psn);
      probe_cycle.push_back(core_cycle + 1);
    end
  endtask

  task automatic open_read(RxItem item);
    header_t h;
    OpenRead entry;
    h = parse(item.data);
    entry = new();
    entry.first = h.psn;
    entry.count = (h.dma_length + 1023) / 1024;
    if (entry.count == 0) entry.count = 1;
    entry.sent = 0;
    open_reads[int'(h.qpn[7:0])].push_back(entry);
  endtask

  function automatic logic [255:0] beat_data(RxItem item, int beat, output logic [31:0] keep);
    logic [255:0] data;
    data = '0;
    keep = '0;
    for (int i = 0; i < 32; i++)
      if (beat * 32 + i < item.data.size()) begin
        data[8 * i +: 8] = item.data[beat * 32 + i];
        keep[i] = 1'b1;
      end
    return data;
  endfunction

  always @(negedge mac_clk) begin
    logic [31:0] keep;
    int beats;
    bit accepted;
    longint upcoming;
    if (rx_flush) begin
      rx_queue.delete();
      peer_queue.delete();
      rx_current = null;
      rx_flush = 0;
    end
    if (rx_current == null && peer_queue.size() > 0) begin
      rx_current = peer_queue.pop_front();
      rx_beat = 0;
      rx_gap_left = 0;
    end else if (rx_current == null && rx_queue.size() > 0) begin
      rx_current = rx_queue.pop_front();
      rx_beat = 0;
      rx_gap_left = rx_current.gap;
    end
    if (rx_current != null && rx_beat == 0) begin
      header_t h;
      h = parse(rx_current.data);
      if (h.roce && h.opcode inside {8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11} && h.qpn < 256)
        free_acknowledged(int'(h.qpn), h.psn);
    end
    if (rx_current != null && rx_gap_left == 0) begin
      mac_rx_tdata = beat_data(rx_current, rx_beat, keep);
      mac_rx_tkeep = keep;
      beats = (rx_current.data.size() + 31) / 32;
      mac_rx_tlast = rx_beat == beats - 1;
      mac_rx_tuser = rx_current.tuser && rx_beat == beats - 1;
      mac_rx_tvalid = 1;
    end else begin
      mac_rx_tvalid = 0;
      mac_rx_tlast = 0;
      mac_rx_tuser = 0;
      if (rx_gap_left > 0) rx_gap_left--;
    end
    #0.001;
    upcoming = core_cycle + 1;
    accepted = mac_rx_tvalid && mac_rx_tready === 1'b1;
    if (checks_armed && core_in_reset && core_reset_seen && mac_rx_tready !== 1'b0)
      fail("mac_rx_tready high while the core is in reset");
    if (checks_armed && !core_in_reset && mac_rx_tready !== 1'b1)
      fail("mac_rx_tready low outside a core reset");
    if (mac_rx_tvalid && rx_current != null && rx_current.reset_probe && reset_probe_presented < 0)
      reset_probe_presented = upcoming;
    if (accepted) begin
      rx_beats_accepted++;
      if (rx_current.reset_probe && rx_beat == 0)
        reset_probe_cycle = upcoming;
      if (rx_current.window != 0)
        window_beat(rx_current, rx_beat, upcoming);
      beats = (rx_current.data.size() + 31) / 32;
      if (rx_beat == beats - 1) begin
        register_item(rx_current);
        rx_current = null;
      end else begin
        rx_beat++;
      end
    end
  end

  task automatic window_beat(RxItem item, int beat, longint cycle);
    int w;
    int beats;
    w = item.window;
    beats = (item.data.size() + 31) / 32;
    if (item.window_first && beat == 0) begin
      window_open[w] = 1;
      window_start[w] = cycle;
      window_first_beat[w] = cycle;
      if (w > 2) window_packets[w] = 0;
    end
    if (!window_open[w]) return;
    if (w <= 2) window_beats[w]++;
    if (beat == 0) begin
      window_packets[w]++;
      window_last_first[w] = cycle;
    end
    if (item.window_last && beat == beats - 1) begin
      window_open[w] = 0;
      if (w <= 2) window_cycles[w] += cycle - window_start[w] + 1;
    end
  endtask

  // ============================================================
  // MAC transmit monitor and response checks
  // ============================================================

  logic [23:0] last_response_psn[256];
  bit       have_response_psn[256];
  OpenRead  open_reads[256][$];

  int       tready_mode = 0;
  bytes_t   tx_frame;
  bit       tx_in_frame = 0;
  longint   tx_first_cycle = 0;
  longint   tx_previous_end = -1;

  // Counts since the last counter clear
  int       count_acks = 0;
  int       count_naks = 0;
  int       count_rnrs = 0;
  int       count_cnps = 0;
  int       count_tx_packets = 0;

  // Requester view, per QP
  logic [23:0] sent_max_psn[256];
  logic [23:0] last_sent_psn[256];
  bit       sent_any[256];
  int       read_responses_sent[256];

  // QPs not set up again after rst_core_n, of which nothing may leave
  bit       gone[256];

  // Core cycle of the ERROR notice that freed a QP's chain, or -1
  longint   error_cycle[256];
  int       replay_count[256];
  longint   replay_cycles[256][$];
  longint   last_new_cycle[256];
  longint   first_replay_cycle[256];

  // Transmit measurement
  bit       tx_measure = 0;
  int       tx_measure_target = 0;
  int       tx_measure_frames = 0;
  longint   tx_measure_beats = 0;
  longint   tx_measure_start = -1;
  longint   tx_measure_end = -1;

  initial begin
    for (int q = 0; q < 256; q++) begin
      sent_any[q] = 0;
      gone[q] = 0;
      error_cycle[q] = -1;
      read_responses_sent[q] = 0;
      have_response_psn[q] = 0;
      replay_count[q] = 0;
      first_replay_cycle[q] = -1;
      last_new_cycle[q] = -1;
    end
  end

  // A beat offered and not taken is held unchanged
  logic [255:0] held_data;
  logic [31:0]  held_keep;
  logic         held_last;
  bit           held = 0;
  longint       held_since = 0;
  longint       tx_beats_taken = 0;
  longint       tx_frames_checked = 0;

  // ============================================================
  // Hold at the end of a READ's last response
  // ============================================================

  // Mode 5 lowers tready for last_hold_cycles once the frame on mac_tx is a
  // READ response last or only and has last_hold_beats beats left after the
  // offered one. The frame's length and opcode are known once two beats
  // are taken, so the frame must be longer than last_hold_beats + 2 beats.
  int       last_hold_beats = 0;
  int       last_hold_cycles = 0;
  int       last_hold_left = 0;
  int       last_hold_count = 0;

  function automatic int partial_frame_beats(bytes_t frame, output bit last_response);
    int ip;
    int length;
    int bth;
    last_response = 0;
    ip = 14;
    if (frame[12] == 8'h81 && frame[13] == 8'h00) ip = 18;
    if (frame[ip - 2] == 8'h08 && frame[ip - 1] == 8'h00) begin
      length = ip + ((int'(frame[ip + 2]) << 8) | int'(frame[ip + 3]));
      bth = ip + 28;
    end else begin
      length = ip + 40 + ((int'(frame[ip + 4]) << 8) | int'(frame[ip + 5]));
      bth = ip + 48;
    end
    if (bth < frame.size())
      last_response = frame[bth] == 8'h0F || frame[bth] == 8'h10;
    return (length + 31) / 32;
  endfunction

  function automatic bit last_hold_ready();
    int beats;
    bit last_response;
    if (last_hold_left > 0) begin
      last_hold_left--;
      if (last_hold_left == 0) tready_mode = 1;
      return 0;
    end
    if (mac_tx_tvalid !== 1'b1 || !tx_in_frame || tx_frame.size() < 64) return 1;
    beats = partial_frame_beats(tx_frame, last_response);
    if (!last_response || beats - tx_frame.size() / 32 - 1 != last_hold_beats) return 1;
    last_hold_left = last_hold_cycles - 1;
    last_hold_count++;
    if (last_hold_left == 0) tready_mode = 1;
    return 0;
  endfunction

  function automatic bit keep_ok(logic [31:0] keep, bit last);
    if (!last) return keep == 32'hFFFFFFFF;
    for (int i = 1; i < 32; i++)
      if (keep[i] && !keep[i - 1]) return 0;
    return keep[0];
  endfunction

  always @(negedge mac_clk) begin
    longint upcoming;
    case (tready_mode)
      0: mac_tx_tready = 0;
      1: mac_tx_tready = 1;

      // Ready until the last beat of a long frame is offered, then held low
      3: begin
        mac_tx_tready = 1;
        if (mac_tx_tvalid === 1'b1 && mac_tx_tlast === 1'b1 && tx_in_frame && tx_frame.size() >= 512) begin
          mac_tx_tready = 0;
          tready_mode = 0;
        end
      end

      // Ready until a long frame has 512 bytes taken, then held low in mid-frame
      4: begin
        mac_tx_tready = 1;
        if (mac_tx_tvalid === 1'b1 && mac_tx_tlast === 1'b0 && tx_in_frame && tx_frame.size() >= 512) begin
          mac_tx_tready = 0;
          tready_mode = 0;
        end
      end
      5: mac_tx_tready = last_hold_ready();
      default: mac_tx_tready = ($urandom % 2) == 0;
    endcase
    #0.001;
    upcoming = core_cycle + 1;
    if (checks_armed && core_in_reset && core_reset_seen && mac_tx_tvalid !== 1'b0)
      fail("mac_tx_tvalid high while the core is in reset");
    if (core_in_reset) begin
      tx_in_frame = 0;
      held = 0;
      tx_frame.delete();
    end else if (checks_armed && held && mac_tx_tvalid !== 1'b1) begin
      fail("mac_tx_tvalid fell while a beat was held");
      held = 0;
    end else if (checks_armed && mac_tx_tvalid === 1'b1) begin
      if (held && (mac_tx_tdata !== held_data || mac_tx_tkeep !== held_keep || mac_tx_tlast !== held_last))
        fail("a held transmit beat changed before it was taken");
      if (!held && !mac_tx_tready) held_since = upcoming;
      held = !mac_tx_tready;
      held_data = mac_tx_tdata;
      held_keep = mac_tx_tkeep;
      held_last = mac_tx_tlast;
      if (!keep_ok(mac_tx_tkeep, mac_tx_tlast))
        fail($sformatf("mac_tx_tkeep 0x%08x on a %s beat", mac_tx_tkeep, mac_tx_tlast ? "last" : "middle"));
      if (!tx_in_frame) begin
        tx_in_frame = 1;
        tx_first_cycle = upcoming;
        tx_frame.delete();
      end
      if (mac_tx_tready) begin
        if (tx_measure) begin
          if (tx_measure_start < 0) tx_measure_start = upcoming;
          tx_measure_beats++;
        end
        tx_beats_taken++;
        for (int i = 0; i < 32; i++)
          if (mac_tx_tkeep[i]) tx_frame.push_back(mac_tx_tdata[8 * i +: 8]);
        if (mac_tx_tlast) begin
          tx_frames_checked++;
          tx_in_frame = 0;
          note_last_beat(tx_frame, upcoming);
          check_tx_frame(tx_frame, tx_first_cycle, upcoming);
          tx_previous_end = upcoming;
        end
      end
    end
  end

  function automatic void note_last_beat(bytes_t frame, longint cycle);
    header_t h;
    int q;
    h = parse(frame);
    if (!h.roce) return;
    q = local_qpn(h.qpn);
    if (q >= 0) tx_last_cycle[q] = cycle;
  endfunction

  task automatic check_tx_frame(bytes_t frame, longint first_cycle, longint last_cycle);
    header_t h;
    int q;
    h = parse(frame);
    if (trace)
      $display("%0t tx opcode 0x%02x qp 0x%06x psn 0x%06x syndrome 0x%02x msn 0x%06x bytes %0d cycle %0d",
               $realtime, h.opcode, h.qpn, h.psn, h.syndrome, h.msn, frame.size(), first_cycle);
    if (!h.roce) begin
      fail($sformatf("transmitted frame of %0d bytes is not RoCEv2", frame.size()));
      return;
    end
    if (h.last != frame.size())
      fail($sformatf("transmitted frame of %0d bytes, IP length gives %0d", frame.size(), h.last));
    if (!icrc_ok(frame)) begin
      fail($sformatf("transmitted frame opcode 0x%02x PSN 0x%06x has a bad ICRC", h.opcode, h.psn));
      return;
    end
    q = local_qpn(h.qpn);
    if (q < 0) begin
      fail($sformatf("transmitted frame to unknown destination QP 0x%06x", h.qpn));
      return;
    end
    if (gone[q]) begin
      fail($sformatf("QP %0d sent opcode 0x%02x PSN 0x%06x, but it was not set up after rst_core_n",
                     q, h.opcode, h.psn));
      return;
    end
    if (h.opcode <= 8'h0C) begin
      check_request(frame, h, q, first_cycle, last_cycle);
      peer_receive(frame, h, q);
    end else if (h.opcode <= 8'h10) begin
      check_read_response(frame, h, q);
    end else if (h.opcode == 8'h11) begin
      check_response(frame, h, q, first_cycle);
    end else if (h.opcode == 8'h81) begin
      check_cnp(frame, q, first_cycle);
    end else begin
      fail($sformatf("transmitted frame with opcode 0x%02x", h.opcode));
    end
    if (tx_measure && h.opcode <= 8'h0C) begin
      tx_measure_frames++;
      if (tx_measure_frames == tx_measure_target) begin
        tx_measure_end = last_cycle;
        tx_measure = 0;
      end
    end
  endtask

  function automatic bit same_bytes(bytes_t a, bytes_t b, int skip_a, int skip_b);
    if (a.size() != b.size()) return 0;
    foreach (a[i])
      if (i != skip_a && i != skip_b && a[i] != b[i]) return 0;
    return 1;
  endfunction

  task automatic check_request(bytes_t frame, header_t h, int q, longint first_cycle, longint cycle);
    TxExpect found;
    bytes_t masked;
    logic [23:0] bound;
    logic [23:0] distance;
    logic [23:0] last_psn;
    int span;

    // A frame already started when the notice crossed the link may finish
    if (error_cycle[q] >= 0 && first_cycle > error_cycle[q]) begin
      count_tx_packets++;
      fail($sformatf("QP %0d sent request PSN 0x%06x after its ERROR notice", q, h.psn));
      return;
    end
    found = null;
    foreach (request_list[q][i])
      if (request_list[q][i].psn == h.psn) found = request_list[q][i];
    count_tx_packets++;
    if (found == null) begin
      if (!lossy)
        fail($sformatf("QP %0d sent request PSN 0x%06x that the emulator did not hand", q, h.psn));
      return;
    end
    masked = frame;
    masked[h.bth + 8] = masked[h.bth + 8] & 8'h7F;
    for (int i = 0; i < 4; i++)
      masked[masked.size() - 1 - i] = found.data[found.data.size() - 1 - i];
    if (!same_bytes(masked, found.data, -1, -1))
      fail($sformatf("QP %0d request PSN 0x%06x differs from the packet handed", q, h.psn));

    // AckReq when four or more ahead of the newest PSN the peer has answered
    if (peer_have_bound[q]) begin
      bound = peer_bound[q];
      distance = h.psn - bound;
      if (distance[23] == 0 && distance >= 4 && !h.ack_request)
        fail($sformatf("QP %0d request PSN 0x%06x without AckReq, %0d ahead of UPSN",
                       q, h.psn, distance));
    end

    // Requests of one QP leave in PSN order. A restart goes back to an earlier
    // PSN, and a step forward may pass over only packets that the peer has
    // already acknowledged. A READ covers one PSN for each response.
    span = 1;
    if (h.opcode == 8'h0C && h.dma_length > 1024) span = int'((h.dma_length + 1023) / 1024);
    last_psn = psn_add(h.psn, span - 1);
    if (!sent_any[q]) begin
      sent_any[q] = 1;
      sent_max_psn[q] = last_psn;
      last_new_cycle[q] = cycle;
    end else if (h.psn != psn_add(last_sent_psn[q], 1) && psn_ahead_or_equal(last_sent_psn[q], h.psn)) begin
      replay_count[q]++;
      replay_cycles[q].push_back(cycle);
      if (first_replay_cycle[q] < 0) first_replay_cycle[q] = cycle;
    end else begin
      if (h.psn != psn_add(last_sent_psn[q], 1)
          && !(peer_have_bound[q] && psn_ahead_or_equal(peer_bound[q], h.psn)))
        fail($sformatf("QP %0d request PSN 0x%06x overtakes unacknowledged packets after PSN 0x%06x",
                       q, h.psn, last_sent_psn[q]));
      if (!psn_ahead_or_equal(sent_max_psn[q], h.psn)) begin
        if (h.psn != psn_add(sent_max_psn[q], 1))
          fail($sformatf("QP %0d request PSN 0x%06x skips ahead of 0x%06x", q, h.psn, sent_max_psn[q]));
        sent_max_psn[q] = last_psn;
        last_new_cycle[q] = cycle;
      end
    end
    last_sent_psn[q] = last_psn;
  endtask

  task automatic check_order(int q, logic [23:0] psn, string what);
    if (have_response_psn[q] && !psn_ahead_or_equal(psn, last_response_psn[q]))
      fail($sformatf("QP %0d %s PSN 0x%06x after a response with PSN 0x%06x",
                     q, what, psn, last_response_psn[q]));
    have_response_psn[q] = 1;
    last_response_psn[q] = psn;
  endtask

  task automatic check_read_response(bytes_t frame, header_t h, int q);
    TxExpect expected;
    bit restart;
    count_tx_packets++;
    read_responses_sent[q]++;
    if (read_response_list[q].size() == 0) begin
      if (!lossy)
        fail($sformatf("QP %0d sent read response PSN 0x%06x that was not handed", q, h.psn));
      return;
    end
    expected = read_response_list[q].pop_front();
    free_read_response(q, h.psn);
    if (!same_bytes(frame, expected.data, -1, -1))
      fail($sformatf("QP %0d read response PSN 0x%06x differs from the packet handed (expected PSN 0x%06x)",
                     q, h.psn, expected.psn));

    // The answer of a repeated READ starts again at the READ's first PSN
    restart = 0;
    for (int i = 0; i < open_reads[q].size(); i++) begin
      OpenRead entry;
      entry = open_reads[q][i];
      if (h.psn - entry.first == 24'(entry.sent) && entry.sent < entry.count) begin
        restart = entry.sent == 0;
        entry.sent++;
        if (entry.sent == entry.count) open_reads[q].delete(i);
        break;
      end
    end
    if (restart) begin
      have_response_psn[q] = 1;
      last_response_psn[q] = h.psn;
    end else begin
      check_order(q, h.psn, "read response");
    end
  endtask

  task automatic cover_group(int q, int group);
    foreach (response_list[q][i])
      if (response_list[q][i].group == group) response_list[q][i].covered = 1;
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      KIND_ACK: return "ACK";
      KIND_NAK: return "NAK";
      KIND_RNR: return "RNR NAK";
      default:  return "CNP";
    endcase
  endfunction

  task automatic check_response(bytes_t frame, header_t h, int q, longint first_cycle);
    int kind;
    Response match;
    if (h.syndrome[7:5] == 3'b000)
      kind = KIND_ACK;
    else if (h.syndrome == 8'h60)
      kind = KIND_NAK;
    else if (h.syndrome[7:5] == 3'b001)
      kind = KIND_RNR;
    else begin
      fail($sformatf("QP %0d response with syndrome 0x%02x", q, h.syndrome));
      return;
    end
    case (kind)
      KIND_ACK: count_acks++;
      KIND_NAK: count_naks++;
      default:  count_rnrs++;
    endcase

    // Held while READ is not zero: nothing at or past an open READ's PSN
    // may leave before that READ's last response has left.
    foreach (open_reads[q][i])
      if (psn_ahead_or_equal(h.psn, open_reads[q][i].first)) begin
        fail($sformatf("QP %0d %s PSN 0x%06x left while READ PSN 0x%06x, open READ %0d of %0d, had sent %0d of %0d responses",
                       q, kind_name(kind), h.psn, open_reads[q][i].first, i + 1, open_reads[q].size(),
                       open_reads[q][i].sent, open_reads[q][i].count));
        break;
      end
    // An ACK may answer a request that a later ACK already covered, but no
    // response is sent twice for one cause.
    match = null;
    foreach (response_list[q][i])
      if (match == null && !response_list[q][i].used && response_list[q][i].kind == kind
          && response_list[q][i].psn == h.psn
          && (kind == KIND_ACK || !response_list[q][i].covered))
        match = response_list[q][i];
    if (match == null) begin
      if (!lossy)
        fail($sformatf("QP %0d unexpected %s PSN 0x%06x MSN 0x%06x", q, kind_name(kind), h.psn, h.msn));
      return;
    end
    if (!same_bytes(frame, match.data, -1, -1)) begin
      fail($sformatf("QP %0d %s PSN 0x%06x differs from the model's frame", q, kind_name(kind), h.psn));
      for (int i = 0; i < frame.size() && i < match.data.size(); i++)
        if (frame[i] != match.data[i]) begin
          $display("  first difference at byte %0d: 0x%02x, expected 0x%02x", i, frame[i], match.data[i]);
          break;
        end
    end
    check_order(q, h.psn, kind_name(kind));
    if (kind == KIND_ACK) begin
      foreach (response_list[q][i])
        if (response_list[q][i].kind == KIND_ACK && psn_ahead_or_equal(h.psn, response_list[q][i].psn))
          response_list[q][i].covered = 1;
    end

    // A held response is replaced by a newer one, and must then not leave.
    // The newer one counts once 13 cycles, the latency bound, have passed.
    if (match.held)
      foreach (response_list[q][i])
        if (response_list[q][i] != match && response_list[q][i].held && !response_list[q][i].used
            && response_list[q][i].registered > match.registered
            && response_list[q][i].registered + 13 < first_cycle)
          fail($sformatf("QP %0d held %s PSN 0x%06x left although %s PSN 0x%06x had replaced it", q,
                         kind_name(kind), h.psn, kind_name(response_list[q][i].kind), response_list[q][i].psn));
    foreach (response_list[q][i])
      if (response_list[q][i].held && response_list[q][i].registered < match.registered
          && response_list[q][i].kind != KIND_CNP) begin
        response_list[q][i].covered = 1;
        response_list[q][i].used = 1;
      end
    match.covered = 1;
    match.used = 1;
    if (match.group != 0) begin
      cover_group(q, match.group);
      if (kind == KIND_ACK)
        foreach (delivery_queue[i])
          if (delivery_queue[i].group == match.group) delivery_queue[i].optional = 0;
    end

    // Latency of an uncontended ACK
    if (kind == KIND_ACK) begin
      for (int i = 0; i < probe_qpn.size(); i++) begin
        if (probe_qpn[i] == q && psn_ahead_or_equal(h.psn, probe_psn[i])) begin
          if (tx_previous_end >= probe_cycle[i])
            fail($sformatf("latency probe QP %0d PSN 0x%06x was contended", q, probe_psn[i]));
          else begin
            latency_samples++;
            if (trace) $display("ack latency QP %0d: %0d cycles", q, first_cycle - probe_cycle[i]);
            if (first_cycle - probe_cycle[i] > 13)
              fail($sformatf("latency probe QP %0d PSN 0x%06x acknowledged after %0d cycles, bound 13",
                             q, probe_psn[i], first_cycle - probe_cycle[i]));
            if (first_cycle - probe_cycle[i] > worst_latency)
              worst_latency = first_cycle - probe_cycle[i];
          end
          probe_qpn.delete(i);
          probe_psn.delete(i);
          probe_cycle.delete(i);
          i--;
        end
      end
    end
  endtask

  // A CNP answers at least one CE-marked request accepted before it started, and
  // absorbs every such request whose CNP had not started.
  task automatic check_cnp(bytes_t frame, int q, longint first_cycle);
    Response match;
    count_cnps++;
    match = null;
    foreach (response_list[q][i])
      if (match == null && !response_list[q][i].used && response_list[q][i].kind == KIND_CNP
          && response_list[q][i].registered < first_cycle)
        match = response_list[q][i];
    if (match == null) begin
      if (!lossy) fail($sformatf("QP %0d CNP with no CE-marked request left to answer", q));
      return;
    end
    match.used = 1;
    if (!same_bytes(frame, match.data, -1, -1))
      fail($sformatf("QP %0d CNP differs from the model's frame", q));
    foreach (response_list[q][i])
      if (response_list[q][i].kind == KIND_CNP && response_list[q][i].registered < first_cycle)
        response_list[q][i].covered = 1;
  endtask

  // ============================================================
  // Fabric peer: answers the requests that the block sends
  // ============================================================


  initial begin
    for (int q = 0; q < 256; q++) begin
      peer_mode[q] = MODE_NORMAL;
      peer_epsn[q] = '0;
      peer_nak_sent[q] = 0;
      peer_have_bound[q] = 0;
      peer_msn[q] = '0;
      peer_skip[q] = -1;
      peer_taken[q] = 0;
      peer_rnr_armed[q] = 0;
    end
  end

  task automatic peer_send(bytes_t frame, bit expect_acked, int q, logic [23:0] psn);
    RxItem item;
    item = new();
    item.data = frame;
    item.gap = 0;
    item.from_peer = 1;
    if (expect_acked)
      item.notices.push_back(notice_flit(FLIT_ACKED, q, psn));
    peer_queue.push_back(item);
  endtask

  task automatic peer_bound_to(int q, logic [23:0] psn);
    if (!peer_have_bound[q] || psn_ahead_or_equal(psn, peer_bound[q])) begin
      peer_bound[q] = psn;
      peer_have_bound[q] = 1;
    end
  endtask

  task automatic peer_ack(bytes_t request, int q, logic [23:0] psn);
    bit fresh;
    fresh = !peer_have_bound[q] || psn_ahead_or_equal(psn, peer_bound[q]);
    peer_send(tsa_tb_pkg::peer_ack(request, q, psn, 8'h1F, peer_msn[q]), fresh, q, psn);
    peer_bound_to(q, psn_add(psn, 1));
  endtask

  task automatic peer_receive(bytes_t frame, header_t h, int q);
    int count;
    if (peer_mode[q] == MODE_SILENT) return;
    if (peer_mode[q] == MODE_DROP && h.psn == peer_target[q]) begin
      peer_mode[q] = MODE_NORMAL;
      return;
    end
    if (h.psn == peer_epsn[q] && peer_rnr_armed[q] && h.psn == peer_rnr_psn[q]) begin
      peer_rnr_armed[q] = 0;
      peer_send(tsa_tb_pkg::peer_ack(frame, q, h.psn, 8'h21, peer_msn[q]), 0, q, h.psn);
      peer_bound_to(q, h.psn);
    end else if (h.psn == peer_epsn[q]) begin
      peer_nak_sent[q] = 0;
      if (h.opcode == 8'h0C) begin
        peer_msn[q] = peer_msn[q] + 1;
        count = peer_answer_read(frame, h, q, peer_mode[q] != MODE_READ_LOST);
        if (peer_mode[q] == MODE_READ_LOST) peer_mode[q] = MODE_NORMAL;
        peer_epsn[q] = psn_add(h.psn, count);
        peer_bound_to(q, peer_epsn[q]);
      end else begin
        peer_epsn[q] = psn_add(h.psn, 1);
        if (h.opcode inside {8'h02, 8'h03, 8'h04, 8'h05, 8'h08, 8'h09, 8'h0A, 8'h0B})
          peer_msn[q] = peer_msn[q] + 1;
        if (peer_mode[q] == MODE_LOSE_ACK && h.psn == peer_target[q]) begin
          peer_mode[q] = MODE_NORMAL;
        end else if (h.ack_request || (peer_mode[q] != MODE_ACKREQ_ONLY &&
                     h.opcode inside {8'h02, 8'h03, 8'h04, 8'h05, 8'h08, 8'h09, 8'h0A, 8'h0B})) begin
          peer_ack(frame, q, h.psn);
        end
      end
    end else if (psn_ahead_or_equal(h.psn, peer_epsn[q])) begin
      if (!peer_nak_sent[q]) begin
        peer_nak_sent[q] = 1;
        peer_send(tsa_tb_pkg::peer_ack(frame, q, peer_epsn[q], 8'h60, peer_msn[q]), 0, q, peer_epsn[q]);
        peer_bound_to(q, peer_epsn[q]);
      end
    end else if (h.opcode != 8'h0C) begin
      peer_ack(frame, q, psn_add(peer_epsn[q], -1));
    end else begin
      void'(peer_answer_read(frame, h, q, 1));
    end
  endtask

  // Read responses for a READ, new or repeated. Those sent while the block's
  // receive half is known to be full are lost, so no delivery is expected.
  // A skipped response makes the block drop the rest of that answer, and the
  // next answer repeats the responses that the block had already taken.
  function automatic int peer_answer_read(bytes_t frame, header_t h, int q, bit deliver);
    int count;
    int skip;
    int taken;
    RxItem item;
    Delivery expected;
    bytes_t response;
    count = (h.dma_length + 1023) / 1024;
    if (count == 0) count = 1;
    skip = peer_skip[q];
    taken = peer_taken[q];
    peer_skip[q] = -1;
    peer_taken[q] = skip >= 0 ? skip : 0;
    for (int i = 0; i < count; i++) begin
      if (i == skip) continue;
      response = peer_read_response(frame, q, h.psn, i, count, int'(h.dma_length), peer_msn[q]);
      item = new();
      item.data = response;
      item.from_peer = 1;
      if (deliver && i >= taken && (skip < 0 || i < skip)) begin
        expected = new();
        delivery_flits(response, 0, expected.flits);
        item.deliveries.push_back(expected);
      end
      peer_queue.push_back(item);
    end
    return count;
  endfunction

  // ============================================================
  // Emulator link, emulator to block
  // ============================================================

  EmuMessage emu_queue[$];
  EmuMessage emu_current;
  int        emu_index = 0;
  int        emu_credits = 0;
  bit        emu_drive_override = 0;
  longint    link_first_flit_edge = -1;
  longint    link_first_credit_edge = -1;

  // Flits that the block's receive FIFO keeps since both FIFOs were last
  // emptied. A link reset drops the part of a message that was on the link.
  longint    fifo_position = 0;

  // ============================================================
  // Transmit page grants
  // ============================================================

  // A packet handed to the block, held until the first sign that it is freed
  class HeldPacket;
    int           page_class;
    int           pages;
    int           qpn;
    logic [23:0]  psn;
    EmuMessage    message;
  endclass

  int        grant_count[2] = '{0, 0};
  int        pool_size[2] = '{POOL_REQUEST, POOL_RESPONSE};
  HeldPacket held_packets[$];
  // Grant epochs. Power-up counts as a link reset, so epoch 1 is due at once.
  logic [7:0] emu_epoch = 8'd1;
  logic [7:0] epochs_unsent[$] = '{8'd1};
  bit         epoch_sent[256];
  bit         epoch_grantable[256];
  longint     resume_position[256];
  longint     link_flits_sent = 0;
  longint     link_credits_back = 0;
  bit         resume_since_reset = 0;
  bit         resume_merge = 0;
  int         resume_spacing = 0;
  longint     last_resume_edge = -1;
  longint     grants_dropped = 0;
  longint     dropped_at_step = 0;
  bit        stale_packets = 0;
  int        cut_flits = 0;
  bit        cut_reached = 0;
  bit        first_grant_seen = 0;
  longint    grants_received = 0;
  longint    resumes_sent = 0;
  int        stale_handed = 0;
  int        discard_notices = 0;
  longint    excess_flits[2] = '{-1, -1};
  longint    excess_edge[2] = '{0, 0};

  function automatic int held_pages(int page_class);
    int sum;
    sum = 0;
    foreach (held_packets[i])
      if (held_packets[i].page_class == page_class) sum += held_packets[i].pages;
    return sum;
  endfunction

  function automatic string class_name(int page_class);
    return page_class == CLASS_REQUEST ? "request" : "response";
  endfunction

  // Requests freed by a response frame of the fabric: anything up to its PSN
  function automatic void free_acknowledged(int q, logic [23:0] psn);
    for (int i = held_packets.size() - 1; i >= 0; i--)
      if (held_packets[i].qpn == q && held_packets[i].page_class == CLASS_REQUEST
          && psn_ahead_or_equal(psn, held_packets[i].psn))
        held_packets.delete(i);
  endfunction

  function automatic void free_qp(int q);
    for (int i = held_packets.size() - 1; i >= 0; i--)
      if (held_packets[i].qpn == q) held_packets.delete(i);
  endfunction

  function automatic void free_read_response(int q, logic [23:0] psn);
    foreach (held_packets[i])
      if (held_packets[i].qpn == q && held_packets[i].page_class == CLASS_RESPONSE
          && held_packets[i].psn == psn) begin
        held_packets.delete(i);
        break;
      end
  endfunction

  function automatic void unhold_message(EmuMessage m);
    foreach (held_packets[i])
      if (held_packets[i].message == m) begin
        held_packets.delete(i);
        break;
      end
  endfunction

  task automatic clear_grants(string why);
    if (trace)
      $display("%0t page credits %0d/%0d set to zero (%s)", $realtime, grant_count[0], grant_count[1], why);
    grant_count[0] = 0;
    grant_count[1] = 0;
    emu_epoch++;
    epochs_unsent.push_back(emu_epoch);
  endtask

  function automatic bit resume_waiting();
    return epochs_unsent.size() > 0 || (emu_current != null && emu_index == 0 && emu_current.flits[0][127:124] == FLIT_RESUME);
  endfunction

  // Freeing is seen no later than the block frees, except at retry
  // exhaustion, whose ERROR notice can follow the GRANT. A request-class
  // excess therefore fails only if it outlasts the next 100 flits from the
  // block, and a response-class excess if it outlasts 64 clk_emu cycles.
  task automatic check_pools(string when);
    bit excess;
    for (int c = 0; c < 2; c++) begin
      excess = grant_count[c] + held_pages(c) > pool_size[c];
      if (!excess) begin
        excess_flits[c] = -1;
      end else if (excess_flits[c] < 0 && when == "") begin
        excess_flits[c] = flits_from_block;
        excess_edge[c] = emu_edge;
      end else if (when != "" || (c == CLASS_REQUEST && flits_from_block - excess_flits[c] >= 100)
                   || (c == CLASS_RESPONSE && emu_edge - excess_edge[c] >= 64)) begin
        fail($sformatf("%s page credits %0d plus %0d pages held in the block exceed the pool of %0d%s",
                       class_name(c), grant_count[c], held_pages(c), pool_size[c], when));
        excess_flits[c] = -1;
      end
    end
  endtask

  task automatic receive_grant(logic [127:0] flit);
    int granted[2];
    logic [7:0] epoch;
    granted[0] = int'(flit[6:0]);
    granted[1] = int'(flit[14:8]);
    epoch = flit[23:16];
    grants_received++;
    if (trace)
      $display("%0t GRANT request %0d response %0d epoch %0d (emulator epoch %0d)", $realtime, granted[0],
               granted[1], epoch, emu_epoch);
    if (flit[123:24] != '0 || flit[15] != 1'b0 || flit[7] != 1'b0)
      fail($sformatf("GRANT flit with bits outside its fields set: 0x%032x", flit));
    if (granted[0] == 0 && granted[1] == 0)
      fail("GRANT flit of zero pages");
    if (!epoch_sent[epoch])
      fail($sformatf("GRANT of %0d and %0d pages carries epoch %0d, which no RESUME has carried",
                     granted[0], granted[1], epoch));
    else if (!epoch_grantable[epoch])
      fail($sformatf("GRANT of %0d and %0d pages carries epoch %0d, whose RESUME was read before the last link reset",
                     granted[0], granted[1], epoch));
    if (resume_waiting() && !resume_since_reset)
      fail($sformatf("GRANT of %0d and %0d pages between a reset and the RESUME", granted[0], granted[1]));
    if (epoch != emu_epoch) begin
      grants_dropped++;
      return;
    end
    if (!first_grant_seen) begin
      first_grant_seen = 1;
      if (granted[0] != POOL_REQUEST || granted[1] != POOL_RESPONSE)
        fail($sformatf("first GRANT after power-up carries %0d and %0d pages, expected %0d and %0d",
                       granted[0], granted[1], POOL_REQUEST, POOL_RESPONSE));
    end
    for (int c = 0; c < 2; c++) begin
      grant_count[c] += granted[c];
      if (grant_count[c] > pool_size[c])
        fail($sformatf("%s page credits reach %0d after a GRANT, over the pool of %0d",
                       class_name(c), grant_count[c], pool_size[c]));
    end
    check_pools("");
  endtask

  // The next message to start. A request that waits for pages holds back
  // later requests and control messages, but READ responses and COMPLETION
  // flits pass it.
  task automatic next_message(output EmuMessage chosen);
    EmuMessage m;
    HeldPacket held;
    int page_class;
    int pages;
    if (epochs_unsent.size() > 0) begin
      logic [7:0] epoch;
      // Nothing passes a RESUME that waits out its spacing
      if (last_resume_edge >= 0 && emu_edge < last_resume_edge + resume_spacing) begin
        chosen = null;
        return;
      end
      if (resume_merge) begin
        epoch = epochs_unsent[$];
        epochs_unsent.delete();
      end else begin
        epoch = epochs_unsent.pop_front();
      end
      m = new();
      m.flits.push_back(resume_flit(epoch));
      epoch_sent[epoch] = 1;
      last_resume_edge = emu_edge;
      resume_since_reset = 1;
      resumes_sent++;
      if (trace) $display("%0t RESUME epoch %0d", $realtime, epoch);
      chosen = m;
      return;
    end
    for (int i = 0; i < emu_queue.size(); i++) begin
      m = emu_queue[i];
      if (m.flits[0][127:124] != FLIT_PACKET) begin
        if (i == 0 || m.flits[0][127:124] == FLIT_COMPLETION) begin
          emu_queue.delete(i);
          if (m.flits[0][127:124] == FLIT_QP_SETUP) free_qp(int'(m.flits[0][7:0]));
          chosen = m;
          return;
        end
        chosen = null;
        return;
      end
      page_class = packet_class(m.flits[0]);
      pages = packet_pages(m.flits[0]);
      if (grant_count[page_class] >= pages && (i == 0 || page_class == CLASS_RESPONSE)) begin
        emu_queue.delete(i);
        grant_count[page_class] -= pages;
        if (core_error_due && rst_core_n) stale_handed++;

        // Packets that the block discards leave nothing held: aborted ones,
        // those expected to be refused, and those handed across a core reset
        if (m.expected && !m.flits[m.flits.size() - 1][0] && !core_error_due) begin
          held = new();
          held.page_class = page_class;
          held.pages = pages;
          held.qpn = int'(m.flits[0][7:0]);
          held.psn = m.flits[0][63:40];
          held.message = m;
          held_packets.push_back(held);
        end
        chosen = m;
        return;
      end
      if (page_class == CLASS_RESPONSE) begin
        chosen = null;
        return;
      end
    end
    chosen = null;
  endtask

  // Nested tests: Verilator mis-evaluated the null test of emu_current
  // when it was joined with && to the pause flag.
  task automatic emulator_drive();
    EmuMessage chosen;
    bit sending;
    if (emu_current == null) begin
      if (!emu_pause) begin
        next_message(chosen);
        emu_current = chosen;
        emu_index = 0;
      end
    end
    sending = 0;
    if (emu_current != null)
      sending = emu_credits > 0 && !emu_pause;

    // The rest of a packet is held back for PHASE_LINK_CUT
    if (sending && cut_flits > 0)
      if (emu_current.flits[0][127:124] == FLIT_PACKET && emu_index == cut_flits) begin
        sending = 0;
        cut_reached = 1;
      end
    if (sending) begin
      emu_rx_data = emu_current.flits[emu_index];
      emu_rx_valid = 1;
      emu_credits--;
      link_flits_sent++;
      fifo_position++;
      if (emu_current.flits[emu_index][127:124] == FLIT_RESUME) begin
        epoch_grantable[emu_current.flits[emu_index][7:0]] = 1;
        resume_position[emu_current.flits[emu_index][7:0]] = link_flits_sent;
      end
      emu_index++;
      if (emu_index == emu_current.flits.size()) emu_current = null;
      if (link_first_flit_edge < 0) link_first_flit_edge = emu_edge + 1;
    end else begin
      emu_rx_valid = 0;
    end
  endtask

  always @(negedge clk_emu) begin
    longint upcoming;
    if (!emu_drive_override) begin
      if (link_in_reset)
        emu_rx_valid = 0;
      else
        emulator_drive();
    end
    #0.001;
    upcoming = emu_edge + 1;
    if (emu_rx_credit === 1'b1) begin
      if (link_in_reset && link_reset_seen)
        fail("emu_rx_credit high during the link reset");
      if (!link_in_reset) begin
        emu_credits++;
        link_credits_back++;
        if (link_first_credit_edge < 0) link_first_credit_edge = upcoming;
        if (emu_credits > 64)
          fail("the block returned more than 64 credits");
      end
    end
  end

  // ============================================================
  // Emulator link, block to emulator
  // ============================================================

  logic [127:0] message[$];
  int           message_expected = 0;

  // Every core reset, power-up included, owes one ERROR notice of code 3
  bit           core_error_due = 1;

  // Notices that a link reset may have lost with the FIFO
  logic [127:0] notice_optional[$];
  int           block_credits = 0;
  int           owed_credits = 0;
  longint       flits_from_block = 0;
  bit           credits_frozen = 0;
  int           credit_limit = -1;
  longint       credit_start_edge = 0;
  longint       link_release_edge = 0;
  bit           complete_enabled[256];
  int           complete_owed[256];
  int           deliveries_seen = 0;
  int           delivered_qpn[$];
  logic [23:0]  delivered_psn[$];

  initial
    for (int q = 0; q < 256; q++) begin
      complete_enabled[q] = 1;
      complete_owed[q] = 0;
    end

  always @(negedge clk_emu) begin
    longint upcoming;
    logic valid;
    logic [127:0] data;
    bit during_reset;
    upcoming = emu_edge + 1;
    if (link_in_reset) begin
      emu_tx_credit = 0;
    end else if (owed_credits > 0 && !credits_frozen && credit_limit != 0 && upcoming >= credit_start_edge) begin
      emu_tx_credit = 1;
      owed_credits--;
      if (credit_limit > 0) credit_limit--;
      // The block counts credits from edge 2 after the link reset
      if (upcoming >= link_release_edge + 2) block_credits++;
    end else begin
      emu_tx_credit = 0;
    end
    if (!link_in_reset && !core_in_reset) check_pools("");
    #0.001;
    valid = emu_tx_valid;
    data = emu_tx_data;
    during_reset = link_in_reset && link_reset_seen;

    // A flit is sent only if the edge that takes it finds rst_emu_n high
    #(period_emu_ns / 2.0 - 0.011);
    if (valid === 1'b1) begin
      if (during_reset)
        fail("emu_tx_valid high during the link reset");
      else if (!link_in_reset) begin
        if (block_credits <= 0)
          fail("the block sent a flit without a credit");
        block_credits--;
        owed_credits++;
        flits_from_block++;
        receive_flit(data);
      end
    end
  end

  task automatic receive_flit(logic [127:0] flit);
    if (message.size() == 0 && flit == notice_flit(FLIT_ERROR, 0, 24'(ERROR_CORE_RESET))) begin
      if (!core_error_due)
        fail("ERROR notice of a core reset without a core reset");
      else if (trace)
        $display("%0t ERROR notice of the core reset", $realtime);
      core_error_due = 0;
      if (stale_handed > 0)
        $display("packets handed after the core reset and before its ERROR notice: %0d", stale_handed);
      stale_handed = 0;
      clear_grants("ERROR notice of a core reset");
      // A packet not yet begun goes after the RESUME
      if (emu_current != null && emu_index == 0 && emu_current.flits[0][127:124] == FLIT_PACKET) begin
        unhold_message(emu_current);
        emu_queue.push_front(emu_current);
        emu_current = null;
      end
      return;
    end

    // After rst_core_n only flits that were queued before it may come ahead of
    // the ERROR notice.
    if (message.size() == 0 && core_error_due) begin
      bit early;
      early = 1;
      if (flit[127:124] == FLIT_PACKET)
        foreach (delivery_queue[i])
          if (delivery_queue[i].pre_reset && delivery_queue[i].flits[0] == flit) early = 0;
      if (flit[127:124] != FLIT_PACKET) begin
        early = 0;
        foreach (notice_queue[i])
          if (notice_queue[i] == flit) early = 1;
      end
      if (early)
        fail($sformatf("flit 0x%032x after rst_core_n came before the ERROR notice of the reset", flit));
    end
    if (message.size() == 0) begin
      case (flit[127:124])
        FLIT_PACKET: begin
          message.push_back(flit);
          message_expected = 2 + (int'(flit[39:24]) + 15) / 16;
        end
        FLIT_ACKED, FLIT_ERROR, FLIT_CNP_RECEIVED: receive_notice(flit);
        FLIT_GRANT: receive_grant(flit);
        default: fail($sformatf("flit of type %0d outside a packet: 0x%032x", flit[127:124], flit));
      endcase
    end else begin
      message.push_back(flit);
      if (message.size() == message_expected) begin
        if (flit[127:124] != FLIT_END)
          fail($sformatf("delivery QP %0d PSN 0x%06x does not end with an END flit",
                         message[0][23:0], message[0][63:40]));
        receive_delivery();
        message.delete();
      end
    end
  endtask

  task automatic receive_notice(logic [127:0] flit);
    int found;
    if (trace) $display("%0t notice 0x%032x", $realtime, flit);
    found = -1;
    foreach (notice_queue[i])
      if (found < 0 && notice_queue[i] == flit) found = i;
    if (found < 0) begin
      foreach (notice_optional[i])
        if (found < 0 && notice_optional[i] == flit) found = i;
      if (found >= 0) begin
        notice_optional.delete(found);
        found = -1;
        if (trace) $display("%0t notice 0x%032x was queued before the link reset", $realtime, flit);
      end else if (!lossy) begin
        fail($sformatf("unexpected notice flit 0x%032x", flit));
      end
    end else begin
      notice_queue.delete(found);
    end

    // An ACKED notice stands for every earlier one of its QP that was not
    // sent yet. An older one arriving after it finds no match above.
    if (flit[127:124] == FLIT_ACKED && found >= 0)
      for (int i = notice_queue.size() - 1; i >= 0; i--)
        if (notice_queue[i][127:124] == FLIT_ACKED && notice_queue[i][23:0] == flit[23:0]
            && psn_ahead_or_equal(flit[47:24], notice_queue[i][47:24]))
          notice_queue.delete(i);
    if (flit[127:124] == FLIT_ERROR && flit[31:24] != ERROR_CORE_RESET && error_cycle[flit[7:0]] < 0)
      error_cycle[flit[7:0]] = core_cycle;
    if (flit[127:124] == FLIT_ERROR && flit[31:24] != ERROR_CORE_RESET)
      free_qp(int'(flit[7:0]));
    if (flit[127:124] == FLIT_ERROR && flit[31:24] == ERROR_NO_QP) discard_notices++;
  endtask

  task automatic receive_delivery();
    Delivery expected;
    bit aborted;
    bit matched;
    int q;
    aborted = message[message.size() - 1][0];
    q = int'(message[0][7:0]);
    if (trace)
      $display("%0t delivery qp %0d psn 0x%06x opcode 0x%02x length %0d abort %0d", $realtime, q,
               message[0][63:40], message[0][71:64], message[0][39:24], aborted);
    matched = 0;
    while (delivery_queue.size() > 0 && !matched) begin
      expected = delivery_queue[0];
      if (aborted) begin
        // Cut short by a core reset: the rest of its data flits are zero
        matched = expected.flits[0] == message[0] && expected.flits.size() == message.size();
        for (int i = 1; i + 1 < message.size() && matched; i++)
          if (message[i] !== expected.flits[i] && message[i] !== '0) matched = 0;
      end else begin
        matched = expected.flits.size() == message.size();
        for (int i = 0; i < message.size() && matched; i++)
          if (expected.flits[i] !== message[i]) matched = 0;
      end
      if (matched || !expected.optional) break;
      void'(delivery_queue.pop_front());
    end
    if (aborted && !abort_ok)
      fail($sformatf("aborted delivery QP %0d PSN 0x%06x outside a core reset", q, message[0][63:40]));
    if (!matched) begin
      int found;
      found = -1;
      for (int k = 0; k < delivery_queue.size() && found < 0; k++)
        if (delivery_queue[k].flits.size() == message.size()) begin
          found = k;
          for (int i = 0; i < message.size(); i++)
            if (delivery_queue[k].flits[i] !== message[i]) begin
              found = -1;
              break;
            end
        end
      if (found < 0) begin
        fail($sformatf("unexpected delivery QP %0d PSN 0x%06x opcode 0x%02x length %0d%s", q,
                       message[0][63:40], message[0][71:64], message[0][39:24],
                       delivery_queue.size() > 0
                         ? $sformatf(", next expected QP %0d PSN 0x%06x", delivery_queue[0].flits[0][7:0],
                                     delivery_queue[0].flits[0][63:40]) : ""));
        return;
      end
      fail($sformatf("delivery QP %0d PSN 0x%06x came with %0d expected deliveries before it missing, first QP %0d PSN 0x%06x",
                     q, message[0][63:40], found, delivery_queue[0].flits[0][7:0],
                     delivery_queue[0].flits[0][63:40]));
      repeat (found) void'(delivery_queue.pop_front());
    end
    expected = delivery_queue.pop_front();
    if (aborted) return;
    if (expected.window != 0) begin
      window_accepted[expected.window]++;
      window_accepted_beats[expected.window] += longint'(expected.beats);
    end
    deliveries_seen++;
    delivered_qpn.push_back(q);
    delivered_psn.push_back(message[0][63:40]);
    if (message[0][71:64] <= 8'h0C) begin
      if (complete_enabled[q])
        emu_send_single(completion_flit(q, 1));
      else
        complete_owed[q]++;
    end
  endtask

  task automatic emu_send_single(logic [127:0] flit);
    EmuMessage m;
    m = new();
    m.flits.push_back(flit);
    emu_queue.push_back(m);
  endtask

  // ============================================================
  // DMA feedthrough
  // ============================================================

  logic [511:0] ft_data[longint];
  bit           ft_valid[longint];
  bit           ft_pass[longint];
  bit           ft_force_valid = 0;
  longint       ft_release_edge = -1000;
  longint       ft_checked = 0;

  task automatic judge_feedthrough(longint upcoming);
    if (checks_armed && ft_data.exists(upcoming - 2)) begin
      ft_checked++;
      if (ft_in_reset && ft_reset_seen && dma_out_valid !== 1'b0)
        fail("dma_out_valid high during the feedthrough reset");
      if (!ft_in_reset && dma_out_valid !== (ft_valid[upcoming - 2] && ft_pass[upcoming - 2] && ft_pass[upcoming - 1]))
        fail($sformatf("dma_out_valid %b in cycle %0d, expected %b", dma_out_valid, upcoming,
                       ft_valid[upcoming - 2] && ft_pass[upcoming - 2] && ft_pass[upcoming - 1]));
      if (dma_out_data !== ft_data[upcoming - 2])
        fail($sformatf("dma_out_data in cycle %0d differs from dma_in_data two cycles earlier", upcoming));
    end
  endtask

`ifdef TIMED
  // With routed delays the outputs may settle after the falling edge, so
  // they are judged at the next rising edge of the port clock, as a
  // receiving register would take them, before ft_edge counts that edge
  always @(posedge clk_hi) judge_feedthrough(ft_edge + 1);

  // Unknown outputs
  // Outside their resets the control outputs must be known, and so must
  // the data outputs in a cycle whose valid is high.
  longint unknown_checked = 0;

  always @(negedge mac_clk) begin
    if (checks_armed && !core_in_reset) begin
      unknown_checked++;
      if ($isunknown({mac_tx_tvalid, mac_rx_tready}))
        fail($sformatf("mac_tx_tvalid %b or mac_rx_tready %b unknown", mac_tx_tvalid, mac_rx_tready));
      if (mac_tx_tvalid === 1'b1 && $isunknown({mac_tx_tkeep, mac_tx_tlast}))
        fail("mac_tx_tkeep or mac_tx_tlast unknown in a valid beat");
      for (int lane = 0; lane < 32; lane++)
        if (mac_tx_tvalid === 1'b1 && mac_tx_tkeep[lane] === 1'b1 && $isunknown(mac_tx_tdata[8 * lane +: 8]))
          fail($sformatf("mac_tx_tdata byte %0d unknown in a valid beat", lane));
    end
  end

  always @(negedge clk_emu) begin
    if (checks_armed && !link_in_reset) begin
      if ($isunknown({emu_tx_valid, emu_rx_credit}))
        fail($sformatf("emu_tx_valid %b or emu_rx_credit %b unknown", emu_tx_valid, emu_rx_credit));
      if (emu_tx_valid === 1'b1 && $isunknown(emu_tx_data))
        fail("emu_tx_data unknown in a valid flit");
    end
  end

  always @(negedge pclk) begin
    if (checks_armed && presetn === 1'b1 && apb_psel === 1'b1) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("apb_pready %b or apb_pslverr %b unknown", apb_pready, apb_pslverr));
      if (apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata unknown in a read of 0x%03x", apb_paddr));
    end
  end
`endif

  always @(negedge clk_hi) begin
    longint upcoming;
    logic [511:0] data;
    bit valid;
    upcoming = ft_edge + 1;
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = $urandom;
    valid = ft_force_valid ? 1'b1 : (($urandom % 4) != 0);
    dma_in_data = data;
    dma_in_valid = valid;
    ft_data[upcoming] = data;
    ft_valid[upcoming] = valid;
    ft_pass[upcoming] = !ft_in_reset && upcoming >= ft_release_edge + 2;
`ifndef TIMED
    #0.001;
    judge_feedthrough(upcoming);
`endif
    if (ft_data.exists(upcoming - 4)) begin
      ft_data.delete(upcoming - 4);
      ft_valid.delete(upcoming - 4);
      ft_pass.delete(upcoming - 4);
    end
  end

  // ============================================================
  // Program interpreter
  // ============================================================

  localparam int PROGRAM_WORDS = 1 << 21;
  logic [31:0] program_words[PROGRAM_WORDS];
  int          pc = 0;

  function automatic logic [31:0] next_word();
    return program_words[pc++];
  endfunction

  function automatic bytes_t read_bytes(int count);
    bytes_t out;
    logic [31:0] word;
    for (int i = 0; i < count; i++) begin
      if (i % 4 == 0) word = next_word();
      out.push_back(word[8 * (i % 4) +: 8]);
    end
    return out;
  endfunction

  function automatic logic [127:0] read_flit();
    logic [127:0] flit;
    for (int i = 0; i < 4; i++)
      flit[32 * i +: 32] = next_word();
    return flit;
  endfunction

  function automatic Delivery read_delivery(int count);
    Delivery d;
    logic [31:0] flags;
    d = new();
    flags = next_word();
    d.optional = flags[0];
    d.group = int'(flags[31:16]);
    for (int i = 0; i < count; i++)
      d.flits.push_back(read_flit());
    return d;
  endfunction

  function automatic Response read_response(int count);
    Response r;
    logic [31:0] flags;
    r = new();
    flags = next_word();
    r.qpn = int'(flags[7:0]);
    r.kind = int'(flags[11:8]);
    r.group = int'(flags[31:16]);
    r.psn = 24'(next_word());
    r.covered = 0;
    r.data = read_bytes(count);
    return r;
  endfunction

  task automatic run_program();
    logic [31:0] word;
    int op;
    int arg;
    forever begin
      word = next_word();
      op = int'(word[31:24]);
      arg = int'(word[23:0]);
      case (op)
        OP_END: return;
        OP_FRAME: do_frame(arg);
        OP_EXP_NOTICE: notice_queue.push_back(read_flit());
        OP_EMU: do_emu(arg);
        OP_APB_WRITE: begin
          logic [31:0] address;
          logic [31:0] data;
          address = next_word();
          data = next_word();
          apb_write(address[15:0], data, arg[3:0], arg[4]);
        end
        OP_APB_READ: begin
          logic [31:0] address;
          logic [31:0] expected;
          logic [31:0] mask;
          address = next_word();
          expected = next_word();
          mask = next_word();
          if (arg[5]) expected += peer_frames;
          apb_check(address[15:0], expected, mask, arg[4]);
        end
        OP_WAIT: repeat (arg) @(posedge mac_clk);
        OP_QUIET: wait_quiet(arg);
        OP_SET: do_set(arg, next_word());
        OP_PHASE: begin
          logic [31:0] value1;
          logic [31:0] value2;
          logic [31:0] value3;
          value1 = next_word();
          value2 = next_word();
          value3 = next_word();
          do_phase(arg, value1, value2, value3);
        end
        OP_WAIT_DELIVERY: wait_delivery(next_word(), arg);
        OP_MARK: $display("%0t ns: step %0d", $realtime, arg);
        default: begin
          fail($sformatf("unknown program operation 0x%02x at word %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
  endtask

  task automatic do_frame(int count);
    RxItem item;
    logic [31:0] flags;
    logic [31:0] word;
    item = new();
    flags = next_word();
    item.gap = int'(flags[15:0]);
    item.tuser = flags[16];
    item.probe = flags[17];
    item.window = int'(flags[21:18]);
    item.window_first = flags[22];
    item.window_last = flags[23];
    item.reset_probe = flags[25];
    item.data = read_bytes(count);
    forever begin
      word = program_words[pc];
      if (int'(word[31:24]) == OP_EXP_DELIVERY) begin
        pc++;
        item.deliveries.push_back(read_delivery(int'(word[23:0])));
      end else if (int'(word[31:24]) == OP_EXP_RESPONSE) begin
        pc++;
        item.responses.push_back(read_response(int'(word[23:0])));
      end else if (int'(word[31:24]) == OP_EXP_NOTICE) begin
        pc++;
        item.notices.push_back(read_flit());
      end else begin
        break;
      end
    end
    rx_queue.push_back(item);
  endtask

  task automatic do_emu(int count);
    EmuMessage m;
    logic [31:0] word;
    TxExpect expected;
    logic [31:0] flags;
    m = new();
    for (int i = 0; i < count; i++)
      m.flits.push_back(read_flit());
    forever begin
      word = program_words[pc];
      if (int'(word[31:24]) != OP_EXP_TX) break;
      pc++;
      expected = new();
      flags = next_word();
      expected.qpn = int'(flags[7:0]);
      expected.role = int'(flags[8]);
      expected.psn = 24'(next_word());
      expected.data = read_bytes(int'(word[23:0]));
      m.expected = 1;
      if (expected.role == 0)
        request_list[expected.qpn].push_back(expected);
      else
        read_response_list[expected.qpn].push_back(expected);
    end
    emu_queue.push_back(m);
  endtask

  task automatic do_set(int parameter_id, logic [31:0] value);
    int q;
    q = int'(value[7:0]);
    case (parameter_id)
      SET_TREADY: tready_mode = int'(value);
      SET_CREDITS: begin
        credits_frozen = value == 0;
        credit_limit = -1;
      end
      SET_LAST_HOLD: begin
        last_hold_beats = int'(value[7:0]);
        last_hold_cycles = int'(value[31:8]);
        last_hold_left = 0;
      end
      SET_STALE_PACKETS: stale_packets = value[0];
      SET_RESUME_MODE: begin
        resume_merge = value[0];
        resume_spacing = int'(value[15:8]);
      end
      SET_CUT_FLITS: begin
        cut_flits = int'(value);
        cut_reached = 0;
      end
      SET_CREDIT_LIMIT: begin
        credits_frozen = 0;
        credit_limit = int'(value);
      end
      SET_COMPLETE: begin
        for (int i = 0; i < 256; i++) begin
          if (value[9] || i == q) begin
            complete_enabled[i] = value[8];
            if (value[10]) complete_owed[i] = 0;
            if (value[8] && complete_owed[i] > 0) begin
              emu_send_single(completion_flit(i, complete_owed[i]));
              complete_owed[i] = 0;
            end
          end
        end
      end
      SET_RESP_MODE: peer_mode[q] = int'(value[15:8]);
      SET_RESP_TARGET: peer_target[q] = value[31:8];
      SET_RESP_EPSN: begin
        peer_epsn[q] = value[31:8];
        peer_nak_sent[q] = 0;
        peer_have_bound[q] = 0;
        sent_any[q] = 0;
        have_response_psn[q] = 0;
        gone[q] = 0;
        error_cycle[q] = -1;
        open_reads[q].delete();
      end
      SET_DISCARD_HELD:
        foreach (response_list[q][i])
          if (response_list[q][i].held && !response_list[q][i].used) begin
            response_list[q][i].covered = 1;
            response_list[q][i].used = 1;
          end
      SET_GONE: gone[q] = value[8];
      SET_RESP_SKIP: peer_skip[q] = int'(value[15:8]) - 1;
      SET_RESP_RNR: begin
        peer_rnr_armed[q] = 1;
        peer_rnr_psn[q] = value[31:8];
      end
      default: fail($sformatf("unknown setting %0d", parameter_id));
    endcase
  endtask

  // Waits for delivery number occurrence (from 0) of a QP and PSN
  task automatic wait_delivery(logic [31:0] key, int occurrence);
    int waited;
    int found;
    waited = 0;
    forever begin
      found = 0;
      foreach (delivered_qpn[i])
        if (delivered_qpn[i] == int'(key[7:0]) && delivered_psn[i] == key[31:8]) found++;
      if (found > occurrence) break;
      @(posedge clk_emu);
      if (++waited > 8000) begin
        fail($sformatf("delivery of QP %0d PSN 0x%06x never came", key[7:0], key[31:8]));
        break;
      end
    end
  endtask

  // ============================================================
  // Quiet point: everything expected has been seen
  // ============================================================

  function automatic string outstanding();
    string s;
    int uncovered;
    int requests;
    int required;
    s = "";
    if (rx_queue.size() > 0 || peer_queue.size() > 0 || rx_current != null) s = {s, " mac-receive-queue"};
    if (emu_queue.size() > 0 || emu_current != null)
      s = {s, $sformatf(" emulator-queue(page credits %0d and %0d)", grant_count[0], grant_count[1])};
    required = 0;
    foreach (delivery_queue[i])
      if (!delivery_queue[i].optional) begin
        if (required == 0)
          s = {s, $sformatf(" deliveries(next QP %0d PSN 0x%06x)", delivery_queue[i].flits[0][7:0],
                            delivery_queue[i].flits[0][63:40])};
        required++;
      end
    if (required > 0) s = {s, $sformatf(" required-deliveries(%0d)", required)};
    if (notice_queue.size() > 0)
      s = {s, $sformatf(" notices(%0d, first 0x%032x)", notice_queue.size(), notice_queue[0])};
    uncovered = 0;
    for (int q = 0; q < 256; q++)
      foreach (response_list[q][i])
        if (!response_list[q][i].covered) begin
          if (uncovered == 0)
            s = {s, $sformatf(" response(QP %0d kind %0d PSN 0x%06x)", q, response_list[q][i].kind,
                              response_list[q][i].psn)};
          uncovered++;
        end
    if (uncovered > 0) s = {s, $sformatf(" uncovered-responses(%0d)", uncovered)};
    requests = 0;
    for (int q = 0; q < 256; q++) begin
      if (read_response_list[q].size() > 0) s = {s, $sformatf(" read-responses(QP %0d)", q)};
      if (request_list[q].size() > 0 && peer_mode[q] != MODE_SILENT) begin
        if (!peer_have_bound[q] ||
            !psn_ahead_or_equal(psn_add(peer_bound[q], -1), request_list[q][$].psn))
          requests++;
      end
    end
    if (requests > 0) s = {s, $sformatf(" unanswered-requests(%0d QPs)", requests)};
    if (core_error_due) s = {s, " core-reset-error-notice"};
    if (tx_in_frame) s = {s, " transmit-frame"};
    if (message.size() > 0) s = {s, " delivery-in-progress"};
    if (!credits_frozen && !link_in_reset && emu_credits != 64)
      s = {s, $sformatf(" emulator-credits(%0d)", emu_credits)};
    return s;
  endfunction

  // After three missed quiet points the design is taken to be stuck, and the
  // run ends rather than wait out the watchdog.
  int quiet_misses = 0;

  task automatic wait_quiet(int idle_cycles);
    int waited;
    string left;
    waited = 0;
    forever begin
      left = outstanding();
      if (left == "") break;
      repeat (16) @(posedge clk_hi);
      waited += 16;
      if (waited > 60000) begin
        fail($sformatf("not quiet after 60 us:%s", left));
        quiet_misses++;
        break;
      end
    end
    repeat (idle_cycles) @(posedge clk_hi);
    if (waited <= 60000) begin
      left = outstanding();
      if (left != "")
        fail($sformatf("activity after the quiet point:%s", left));
    end
    check_pools(" at a quiet point");
    delivery_queue.delete();
    notice_queue.delete();
    notice_optional.delete();
    core_error_due = 0;
    // READs stay open across quiet points until their last response leaves
    for (int q = 0; q < 256; q++) read_response_list[q].delete();

    // Settle the books
    for (int q = 0; q < 256; q++) begin
      response_list[q].delete();
      if (peer_mode[q] != MODE_SILENT || error_cycle[q] >= 0) request_list[q].delete();
    end
    probe_qpn.delete();
    probe_psn.delete();
    probe_cycle.delete();
    abort_ok = 0;
    lossy = 0;
    if (quiet_misses >= 3) begin
      fail("three quiet points missed, run ended");
      finish_run();
    end
  endtask

  // ============================================================
  // Phases
  // ============================================================

  real figure_value[string];

  task automatic do_phase(int phase, logic [31:0] value1, logic [31:0] value2, logic [31:0] value3);
    case (phase)
      PHASE_TX_MEASURE:   phase_tx_measure(value1, value2);
      PHASE_CLOCK_SWITCH: begin
        repeat (value2) @(posedge pclk);
        phase_clock_switch(value1[0]);
      end
      PHASE_CORE_RESET:   phase_core_reset(value1, value2);
      PHASE_LINK_RESET:   phase_link_reset(value1, value2, value3);
      PHASE_FT_RESET:     phase_ft_reset(value1, value2);
      PHASE_APB_RESET:    phase_apb_reset(value1, value2);
      PHASE_FIGURES:      phase_figures();
      PHASE_WAIT_CREDITS: phase_wait_credits(value1);
      PHASE_COUNTERS:     phase_counters();
      PHASE_CLEAR:        phase_clear();
      PHASE_RETRY_TIME:   phase_retry_time(int'(value1), value2, value3);
      PHASE_NO_REPLAY:    phase_no_replay(int'(value1), int'(value2), int'(value3));
      PHASE_HOLD_REPLAYS: phase_hold_replays(int'(value1), int'(value2));
      PHASE_NOTICES:      phase_notices(int'(value1));
      PHASE_CREDIT_COUNT: phase_credit_count(int'(value1), int'(value2));
      PHASE_SENT:         phase_sent(int'(value1), value2[23:0], int'(value3));
      PHASE_RX_IDLE:      phase_rx_idle(int'(value1));
      PHASE_READ_OUT:     phase_read_out(int'(value1), int'(value2), int'(value3));
      PHASE_SYNC_EMU:     @(posedge clk_emu);
      PHASE_RETRY_GAPS:   phase_retry_gaps(int'(value1), value2, value3);
      PHASE_APB_COMMAND:  phase_apb_command(value1, value2, value3);
      PHASE_LINK_AT_END:  phase_link_at_end(value1, value2, value3);
      PHASE_TX_HELD:      phase_tx_held(int'(value1), int'(value2));
      PHASE_REPLAY_RELEASE: phase_replay_release(int'(value1), int'(value2), int'(value3));
      PHASE_TX_DONE:      phase_tx_done(int'(value1), int'(value2));
      PHASE_POOLS:        phase_pools(value1);
      PHASE_GRANT_WAIT:   phase_grant_wait(int'(value1), value2);
      PHASE_LINK_CUT:     phase_link_cut(value1, value2, value3);
      PHASE_JOINT_RESET:  phase_joint_reset(value1, value2, value3);
      PHASE_EPOCH_STEP:   phase_epoch_step();
      PHASE_GRANTS_DROPPED: phase_grants_dropped(int'(value1));
      default:            fail($sformatf("unknown phase %0d", phase));
    endcase
  endtask

  // Preloaded packets leave at one beat a cycle once tready rises
  task automatic phase_tx_measure(logic [31:0] which, logic [31:0] frames);
    real figure;
    tx_measure_target = int'(frames);
    tx_measure_frames = 0;
    tx_measure_beats = 0;
    tx_measure_start = -1;
    tx_measure_end = -1;
    tx_measure = 1;
    @(negedge mac_clk);
    tready_mode = 1;
    fork
      wait (!tx_measure);
      begin
        repeat (20000) @(posedge mac_clk);
        fail("transmit measurement did not see its frames");
        tx_measure = 0;
      end
    join_any
    disable fork;
    if (tx_measure_end > tx_measure_start && tx_measure_start >= 0) begin
      figure = real'(tx_measure_beats) / real'(tx_measure_end - tx_measure_start + 1);
      figure_value[which == 0 ? "hi_tx_beats_per_cycle" : "lo_tx_beats_per_cycle"] = figure;
      $display("transmit window %0d beats in %0d cycles", tx_measure_beats,
               tx_measure_end - tx_measure_start + 1);
    end
  endtask

  task automatic phase_wait_credits(logic [31:0] limit_ns);
    realtime start;
    start = $realtime;
    while (emu_queue.size() > 0 || emu_current != null || emu_credits != 64) begin
      @(posedge clk_emu);
      if ($realtime - start > real'(limit_ns)) begin
        fail($sformatf("the block did not take the emulator's packets within %0d ns (credits %0d, page credits %0d and %0d)",
                       limit_ns, emu_credits, grant_count[0], grant_count[1]));
        break;
      end
    end
  endtask

  // Once idle, the emulator holds exactly the pools again
  task automatic phase_pools(logic [31:0] limit_ns);
    realtime start;
    start = $realtime;
    while (grant_count[0] != POOL_REQUEST || grant_count[1] != POOL_RESPONSE || resume_waiting()
           || emu_queue.size() > 0 || emu_current != null) begin
      @(posedge clk_emu);
      if ($realtime - start > real'(limit_ns)) begin
        fail($sformatf("page credits %0d and %0d after %0d ns, expected %0d and %0d (pages held %0d and %0d, %0d messages waiting)",
                       grant_count[0], grant_count[1], limit_ns, POOL_REQUEST, POOL_RESPONSE,
                       held_pages(0), held_pages(1), emu_queue.size()));
        return;
      end
    end
    $display("page credits back to %0d and %0d", POOL_REQUEST, POOL_RESPONSE);
  endtask

  // The emulator starts a new epoch between messages with nothing reset
  task automatic phase_epoch_step();
    dropped_at_step = grants_dropped;
    clear_grants("new epoch");
    if (emu_current != null && emu_index == 0 && emu_current.flits[0][127:124] == FLIT_PACKET) begin
      unhold_message(emu_current);
      emu_queue.push_front(emu_current);
      emu_current = null;
    end
    $display("%0t emulator epoch %0d started with page credits at zero", $realtime, emu_epoch);
  endtask

  task automatic phase_grants_dropped(int least);
    if (grants_dropped - dropped_at_step < least)
      fail($sformatf("%0d GRANT flits of an earlier epoch dropped since the epoch step, expected at least %0d",
                     grants_dropped - dropped_at_step, least));
    else
      $display("%0d GRANT flits of an earlier epoch dropped since the epoch step",
               grants_dropped - dropped_at_step);
  endtask

  // A packet of the class waits in the emulator for pages
  task automatic phase_grant_wait(int page_class, logic [31:0] limit_ns);
    realtime start;
    bit waiting;
    start = $realtime;
    forever begin
      waiting = 0;
      foreach (emu_queue[i])
        if (emu_queue[i].flits[0][127:124] == FLIT_PACKET && packet_class(emu_queue[i].flits[0]) == page_class
            && packet_pages(emu_queue[i].flits[0]) > grant_count[page_class])
          waiting = 1;
      if (waiting) break;
      @(posedge clk_emu);
      if ($realtime - start > real'(limit_ns)) begin
        fail($sformatf("no %s packet waits for pages after %0d ns (page credits %0d)", class_name(page_class),
                       limit_ns, grant_count[page_class]));
        return;
      end
    end
    $display("%s packet waits in the emulator with %0d page credits left", class_name(page_class),
             grant_count[page_class]);
  endtask

  // Switch time: from the edge that completes the CONTROL write to the first
  // rising edge of mac_clk that is followed by two periods of the new source.
  task automatic phase_clock_switch(bit to_lo);
    logic [31:0] rdata;
    bit slverr;
    realtime written;
    realtime switched;
    realtime old_period;
    realtime new_period;
    realtime active_seen;
    bit switching_seen;
    bit found;
    old_period = to_lo ? period_hi_ns : period_lo_ns;
    new_period = to_lo ? period_lo_ns : period_hi_ns;
    rise_times.delete();
    apb_lock();
    record_rises = 1;
    apb_transfer(1, 16'h004, {31'd0, to_lo}, 4'hF, rdata, slverr, written);
    if (slverr) fail("CONTROL write failed");
    switching_seen = 0;
    active_seen = -1;
    repeat (40) begin
      realtime done_time;
      apb_transfer(0, 16'h008, 32'h0, 4'h0, rdata, slverr, done_time);
      if (rdata[1]) switching_seen = 1;
      if (rdata[0] == to_lo && !rdata[1]) begin
        active_seen = done_time;
        break;
      end
    end
    apb_unlock();
    repeat (8) @(posedge mac_clk);
    record_rises = 0;
    found = 0;
    for (int i = 1; i + 2 < rise_times.size() && !found; i++) begin
      if (rise_times[i] <= written) continue;
      if (magnitude(rise_times[i + 1] - rise_times[i] - new_period) < 0.005
          && magnitude(rise_times[i + 2] - rise_times[i + 1] - new_period) < 0.005
          && magnitude(rise_times[i] - rise_times[i - 1] - old_period) >= 0.005) begin
        found = 1;
        switched = rise_times[i];
      end
    end
    if (!found) begin
      fail($sformatf("no switch to clk_%s seen on mac_clk", to_lo ? "lo" : "hi"));
      return;
    end
    $display("clock switch to clk_%s: %0.3f ns from the CONTROL write to the first edge of the new clock",
             to_lo ? "lo" : "hi", switched - written);
    figure_value[to_lo ? "switch_to_lo_ns" : "switch_to_hi_ns"] = switched - written;
    if (switched - written > 12.8 + period_apb_ns)
      fail($sformatf("clock switch took %0.3f ns, bound 12.8 ns plus one pclk period", switched - written));
    if (active_seen < 0)
      fail("STATUS.CLOCK_ACTIVE did not follow the switch");
    else if (active_seen - switched > 6 * period_apb_ns)
      fail($sformatf("STATUS.CLOCK_ACTIVE followed %0.1f ns after the switch", active_seen - switched));
    if (!switching_seen && switched - written > 3 * period_apb_ns)
      fail("STATUS.SWITCHING never read high during a switch");
  endtask

  // rst_core_n alone, edges counted from the first one after release
  task automatic phase_core_reset(logic [31:0] delay, logic [31:0] hold_ns);
    logic [31:0] rdata;
    longint release_edge;
    repeat (delay) @(posedge mac_clk);
    #0.3;
    rst_core_n = 0;
    core_in_reset = 1;
    fork
      begin
        @(posedge mac_clk);
        #0.001;
        core_reset_seen = 1;
      end
    join_none
    abort_ok = 1;
    lossy = 1;
    rx_flush = 1;
    reset_probe_cycle = -1;
    reset_probe_presented = -1;
    core_error_due = 1;
    for (int q = 0; q < 256; q++) begin
      response_list[q].delete();
      request_list[q].delete();
      read_response_list[q].delete();
      open_reads[q].delete();
      have_response_psn[q] = 0;
      sent_any[q] = 0;
      error_cycle[q] = -1;
      peer_have_bound[q] = 0;
      peer_mode[q] = MODE_NORMAL;
    end
    foreach (delivery_queue[i]) begin
      delivery_queue[i].optional = 1;
      delivery_queue[i].pre_reset = 1;
    end

    held_packets.delete();
    resume_since_reset = 0;
    excess_flits = '{-1, -1};

    // The emulator stops handing packets to a block in reset, unless the
    // run asks for stale packets. These then wait for the release, so that
    // they reach the core before the emulator has seen the ERROR notice.
    if (stale_packets)
      emu_pause = 1;
    else
      for (int i = emu_queue.size() - 1; i >= 0; i--)
        if (emu_queue[i].flits[0][127:124] == FLIT_PACKET) emu_queue.delete(i);
    notice_queue.delete();
    probe_qpn.delete();
    probe_psn.delete();
    probe_cycle.delete();

    // A core register refuses access during the reset
    #5;
    apb_read(16'h020, rdata, 1);
    #(real'(hold_ns));
    @(negedge clk_hi);
    #0.2;
    rst_core_n = 1;
    emu_pause = 0;
    @(posedge mac_clk);
    #0.001;
    release_edge = core_cycle;
    fork
      core_release_checks(release_edge);
    join_none

    // A core register access at edge 3 is served
    while (core_cycle < release_edge + 3) @(posedge mac_clk);
    apb_read(16'h00C, rdata, 0);
  endtask

  task automatic core_release_checks(longint release_edge);
    // release_edge counts the edge after release as edge 0
    while (core_cycle < release_edge + 262) begin
      @(negedge mac_clk);
      #0.002;
      if (core_cycle + 1 - release_edge < 260) begin
        if (mac_rx_tready !== 1'b0)
          fail($sformatf("mac_rx_tready high at edge %0d after rst_core_n", core_cycle + 1 - release_edge));
        if (mac_tx_tvalid !== 1'b0)
          fail($sformatf("mac_tx_tvalid high at edge %0d after rst_core_n", core_cycle + 1 - release_edge));
        if (core_cycle + 1 - release_edge == 259) begin
          core_in_reset = 0;
          core_reset_seen = 0;
        end
      end else if (core_cycle + 1 - release_edge == 260) begin
        if (mac_rx_tready !== 1'b1)
          fail("mac_rx_tready not high at edge 260 after rst_core_n");
      end
    end
    if (reset_probe_presented < 0 || reset_probe_presented > release_edge + 250)
      fail("the frame that probes edge 260 was not presented in time");
    if (reset_probe_cycle != release_edge + 260)
      fail($sformatf("first beat after rst_core_n accepted at edge %0d, expected 260",
                     reset_probe_cycle - release_edge));
    else
      $display("first beat after rst_core_n accepted at edge 260");
  endtask

  // rst_emu_n alone; a flit offered during the reset must have no effect.
  // The emulator sends a message that the reset cut short again, whole. Every
  // delivery whose END flit it had not taken comes again from the receive
  // half, in order, so a delivery received in part stays at the head of the
  // expected ones. Notices still owed may have been lost with the FIFO.
  bit emu_pause = 0;

  task automatic phase_link_reset(logic [31:0] delay, logic [31:0] hold_ns, logic [31:0] setting);
    repeat (delay) @(posedge clk_emu);

    // Flits of the last two edges would still be on their way into the FIFO
    emu_pause = 1;
    repeat (3) @(posedge clk_emu);
    #0.7;
    link_reset_assert(hold_ns, setting);
  endtask

  // rst_core_n and rst_emu_n fall together while the emulator holds back a
  // packet with a RESUME waiting behind it. The emulator drops the packet,
  // whose QP the core reset clears. The link reset follows the core reset's
  // own bookkeeping in the same time step, so that deliveries written before
  // it are dropped rather than expected again. The program goes on after the
  // core release, and the link is released after link_ns.
  task automatic phase_joint_reset(logic [31:0] core_ns, logic [31:0] link_ns, logic [31:0] setting);
    if (!cut_reached || emu_current == null || epochs_unsent.size() == 0 || core_in_reset) begin
      fail($sformatf("joint reset without a held packet and a waiting RESUME (held %0d, RESUMEs waiting %0d, core in reset %0d)",
                     cut_reached, epochs_unsent.size(), core_in_reset));
      return;
    end
    @(posedge clk_emu);
    #0.4;
    $display("%0t joint reset after %0d flits of a held packet, epochs %0d to %0d without a RESUME", $realtime,
             emu_index, epochs_unsent[0], epochs_unsent[$]);
    cut_flits = 0;
    cut_reached = 0;
    unhold_message(emu_current);
    emu_current = null;
    fork
      begin
        wait (core_in_reset === 1'b1);
        link_reset_assert(link_ns, setting);
      end
    join_none
    phase_core_reset(0, core_ns);
  endtask

  // rst_emu_n while the emulator holds back the rest of a packet. The reset
  // waits until the emulator has all 64 credits back, so the block has read
  // the PACKET flit, counted its pages and taken every data flit sent.
  task automatic phase_link_cut(logic [31:0] limit_ns, logic [31:0] hold_ns, logic [31:0] setting);
    realtime start;
    start = $realtime;
    while (!cut_reached || emu_credits != 64) begin
      @(posedge clk_emu);
      if ($realtime - start > real'(limit_ns)) begin
        fail($sformatf("no packet held back after %0d of its flits within %0d ns (emulator credits %0d)",
                       cut_flits, limit_ns, emu_credits));
        cut_flits = 0;
        return;
      end
    end
    repeat (8) @(posedge clk_emu);
    #0.7;
    emu_pause = 1;
    cut_flits = 0;
    cut_reached = 0;
    link_reset_assert(hold_ns, setting);
  endtask

  // rst_emu_n at offset_ps (signed) from the edge that takes an END flit of
  // a delivery, so that the END flit is sent or not by that edge alone
  task automatic phase_link_at_end(logic [31:0] offset_ps, logic [31:0] hold_ns, logic [31:0] setting);
    realtime taken_edge;
    realtime offset;
    logic [127:0] packet_flit;
    int waited;
    offset = real'($signed(offset_ps)) / 1000.0;
    emu_pause = 1;
    repeat (3) @(posedge clk_emu);
    waited = 0;
    forever begin
      @(negedge clk_emu);
      #0.001;
      // Data flits carry packet bytes, so the END flit is known by its place
      if (emu_tx_valid === 1'b1 && message.size() > 0 && message.size() == message_expected - 1 && !link_in_reset)
        break;
      if (++waited > 4000) begin
        fail("no END flit on the link to place the link reset against");
        emu_pause = 0;
        return;
      end
    end
    taken_edge = $realtime - 0.001 + period_emu_ns / 2.0;
    packet_flit = message[0];
    #(taken_edge + offset - $realtime);
    $display("link reset %0.2f ns from the edge that takes the END flit of QP %0d PSN 0x%06x", offset,
             packet_flit[7:0], packet_flit[63:40]);
    link_reset_assert(hold_ns, setting);
  endtask

  // setting holds the QPN of the set-up flit offered during the reset in
  // 7:0, in 15:8 the edge of the emulator's first credit (0 for edge 2), and
  // in 23:16 the least FIFO position, modulo 256, that the case needs
  task automatic link_reset_assert(logic [31:0] hold_ns, logic [31:0] setting);
    logic [127:0] probe;
    longint release_edge;
    bit waiting;
    longint kept;

    // FIFO position once the part message is dropped. With rst_core_n also
    // low the FIFO is emptied.
    kept = fifo_position - (emu_current != null ? longint'(emu_index) : 0);
    if (rst_core_n === 1'b0)
      kept = 0;
    if (setting[23:16] != 0) begin
      $display("%0t link reset with the FIFO position at %0d (%0d modulo 256), %0d flits of a message on the link",
               $realtime, kept, kept % 256, emu_current != null ? emu_index : 0);
      if (kept % 256 < longint'(setting[23:16]))
        fail($sformatf("link reset with the FIFO position at %0d modulo 256, the case needs %0d or more",
                       kept % 256, setting[23:16]));
    end
    fifo_position = kept;
    rst_emu_n = 0;
    link_in_reset = 1;
    emu_pause = 0;
    fork
      begin
        @(posedge clk_emu);
        #0.001;
        link_reset_seen = 1;
      end
    join_none
    emu_credits = 0;
    block_credits = 0;
    owed_credits = 0;

    // Only a RESUME whose credit has not come back may still be read
    for (int e = 0; e < 256; e++)
      if (epoch_grantable[e] && resume_position[e] <= link_credits_back) epoch_grantable[e] = 0;
    link_flits_sent = 0;
    link_credits_back = 0;
    clear_grants("link reset");
    resume_since_reset = 0;
    excess_flits = '{-1, -1};
    if (emu_current != null) begin
      $display("link reset cut the emulator's message 0x%032x after %0d of %0d flits", emu_current.flits[0],
               emu_index, emu_current.flits.size());
      // The block drops a part message, so a packet needs its pages again
      unhold_message(emu_current);
      // The link reset's own epoch replaces a RESUME not yet sent
      if (emu_current.flits[0][127:124] != FLIT_RESUME)
        emu_queue.push_front(emu_current);
      emu_current = null;
    end
    if (message.size() > 0 && message[0][127:124] == FLIT_PACKET)
      $display("link reset cut the delivery of QP %0d PSN 0x%06x after %0d of %0d flits", message[0][7:0],
               message[0][63:40], message.size(), message_expected);

    // A flit still on emu_tx_data at the assertion is not taken
    if (emu_tx_valid === 1'b1)
      $display("flit 0x%032x on the link at rst_emu_n, not taken", emu_tx_data);
    message.delete();

    // Deliveries written before the last core reset are not sent again
    for (int i = delivery_queue.size() - 1; i >= 0; i--)
      if (delivery_queue[i].pre_reset) delivery_queue.delete(i);
    foreach (notice_queue[i])
      notice_optional.push_back(notice_queue[i]);
    notice_queue.delete();
    link_first_flit_edge = -1;
    link_first_credit_edge = -1;

    // Offer a set-up flit while the link is in reset
    probe = '0;
    probe[127:124] = FLIT_QP_SETUP;
    probe[7:0] = setting[7:0];
    probe[71:48] = 24'h123456;
    probe[96] = 1;
    emu_drive_override = 1;
    @(negedge clk_emu);
    emu_rx_data = probe;
    emu_rx_valid = 1;
    repeat (3) @(negedge clk_emu);
    emu_rx_valid = 0;
    emu_drive_override = 0;
    #(real'(hold_ns));
    @(negedge clk_emu);
    #0.9;
    rst_emu_n = 1;
    @(posedge clk_emu);
    #0.001;
    release_edge = emu_edge;
    link_in_reset = 0;
    link_reset_seen = 0;
    link_release_edge = release_edge;
    credit_start_edge = release_edge + (setting[15:8] == 0 ? 2 : longint'(setting[15:8]));
    owed_credits = 64;
    // The RESUME always waits for the first credit
    waiting = 1;
    fork
      link_release_checks(release_edge, waiting);
    join_none
  endtask

  task automatic link_release_checks(longint release_edge, bit waiting);
    while (emu_edge < release_edge + 6) begin
      @(negedge clk_emu);
      #0.002;
      if (emu_edge + 1 - release_edge < 3 && emu_rx_credit !== 1'b0)
        fail($sformatf("emu_rx_credit high at edge %0d after rst_emu_n", emu_edge + 1 - release_edge));
      if (emu_edge + 1 - release_edge == 3 && emu_rx_credit !== 1'b1)
        fail("emu_rx_credit not high at edge 3 after rst_emu_n");
    end
    if (!waiting)
      $display("first credit after rst_emu_n at edge 3; no flit was waiting to probe edge 4");
    else if (link_first_flit_edge != release_edge + 4)
      fail($sformatf("first flit after rst_emu_n sent at edge %0d, expected 4",
                     link_first_flit_edge - release_edge));
    else
      $display("first credit after rst_emu_n at edge 3, first flit taken at edge 4, emulator credits from edge 2");
  endtask

  // rst_ft_n alone; the feedthrough checker judges the first passed edge
  task automatic phase_ft_reset(logic [31:0] delay, logic [31:0] hold_ns);
    repeat (delay) @(posedge clk_hi);
    ft_force_valid = 1;
    #0.2;
    rst_ft_n = 0;
    ft_in_reset = 1;
    fork
      begin
        @(posedge clk_hi);
        #0.001;
        ft_reset_seen = 1;
      end
    join_none
    #(real'(hold_ns));
    @(negedge clk_hi);
    #0.15;
    rst_ft_n = 1;
    @(posedge clk_hi);
    #0.001;
    ft_release_edge = ft_edge;
    ft_in_reset = 0;
    ft_reset_seen = 0;
    repeat (8) @(posedge clk_hi);
    ft_force_valid = 0;
  endtask

  // presetn alone: pclk registers to reset values, the mux back to clk_hi
  task automatic phase_apb_reset(logic [31:0] delay, logic [31:0] hold_ns);
    logic [31:0] rdata;
    bit slverr;
    realtime done_time;
    longint release_edge;
    realtime period;
    repeat (delay) @(posedge pclk);
    apb_lock();
    #1.3;
    presetn = 0;

    // A write during the reset is not taken
    @(negedge pclk);
    apb_paddr = 16'h080;
    apb_pwrite = 1;
    apb_pwdata = 32'h55;
    apb_pstrb = 4'hF;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;
    repeat (2) @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    #(real'(hold_ns));
    @(posedge pclk);
    #2.1;
    presetn = 1;
    @(posedge pclk);
    #0.001;
    release_edge = apb_edge;

    // Setup phase at edge 2
    do @(negedge pclk); while (apb_edge + 1 - release_edge < 2);
    apb_paddr = 16'h000;
    apb_pwrite = 0;
    apb_psel = 1;
    apb_penable = 0;
    #0.001;
    if (apb_edge + 1 - release_edge != 2)
      fail("presetn probe not at edge 2");
    @(negedge pclk);
    apb_penable = 1;
    repeat (50) begin
      #0.001;
      if (apb_pready === 1'b1) break;
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h73540100)
      fail($sformatf("APB read of ID at edge 2 after presetn: ready %b error %b data 0x%08x",
                     apb_pready, apb_pslverr, apb_prdata));
    else
      $display("APB transfer with its setup phase at edge 2 after presetn served");
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_transfer(0, 16'h080, 32'h0, 4'h0, rdata, slverr, done_time);
    if (slverr || rdata[7:0] != 8'h00)
      fail($sformatf("QP_INDEX after presetn: 0x%08x, error %b", rdata, slverr));
    apb_transfer(0, 16'h004, 32'h0, 4'h0, rdata, slverr, done_time);
    if (slverr || rdata[0] != 1'b0)
      fail($sformatf("CONTROL after presetn: 0x%08x", rdata));
    for (int i = 0; i < 4; i++) begin
      apb_transfer(0, 16'(16'h084 + 4 * i), 32'h0, 4'h0, rdata, slverr, done_time);
      if (slverr || rdata != 32'h0)
        fail($sformatf("QP_DATA%0d after presetn: 0x%08x", i, rdata));
    end
    apb_unlock();

    // The mux is back on clk_hi
    repeat (100) @(posedge mac_clk);
    @(posedge mac_clk);
    period = $realtime;
    @(posedge mac_clk);
    period = $realtime - period;
    if (magnitude(period - period_hi_ns) > 0.005)
      fail($sformatf("mac_clk period %0.3f ns after presetn, expected clk_hi", period));
  endtask

  // presetn while a QP_COMMAND read or tear-down waits in the core
  // handshake. The transfer is cut by the reset, and the program checks
  // only outcomes that do not depend on whether the command was taken.
  // The next transfer from edge 2 must find the handshake idle, and
  // QP_DATA must keep its reset value. offset_ps counts from the start of
  // the access phase; command holds the QPN in 7:0 and the operation in 9:8.
  task automatic phase_apb_command(logic [31:0] offset_ps, logic [31:0] hold_ns, logic [31:0] command);
    logic [31:0] rdata;
    bit slverr;
    realtime done_time;
    longint release_edge;
    realtime deadline;
    bit completed;
    apb_lock();
    apb_transfer(1, 16'h080, {24'd0, command[7:0]}, 4'hF, rdata, slverr, done_time);
    if (slverr) fail("QP_INDEX write failed");
    @(negedge pclk);
    apb_paddr = 16'h094;
    apb_pwrite = 1;
    apb_pwdata = {30'd0, command[9:8]};
    apb_pstrb = 4'hF;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;

    // PREADY lasts a pclk cycle, so sampling every 0.5 ns sees any completion
    deadline = $realtime + real'(offset_ps) / 1000.0;
    completed = 0;
    while ($realtime + 0.5 <= deadline) begin
      #0.5;
      if (apb_pready === 1'b1) completed = 1;
    end
    #(deadline - $realtime);
    if (completed || apb_pready === 1'b1)
      fail($sformatf("QP_COMMAND %0d completed within %0d ps of its access phase, before the reset",
                     command[9:8], offset_ps));
    presetn = 0;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    #(real'(hold_ns));
    @(posedge pclk);
    #2.1;
    presetn = 1;
    @(posedge pclk);
    #0.001;
    release_edge = apb_edge;
    do @(negedge pclk); while (apb_edge + 1 - release_edge < 2);

    // A core register, then QP_DATA, from edge 2
    apb_transfer(0, 16'h010, 32'h0, 4'h0, rdata, slverr, done_time);
    if (slverr)
      fail($sformatf("TIMEOUT read after presetn cut a QP command (%0d ps): PSLVERR", offset_ps));
    for (int i = 0; i < 4; i++) begin
      apb_transfer(0, 16'(16'h084 + 4 * i), 32'h0, 4'h0, rdata, slverr, done_time);
      if (slverr || rdata != 32'h0)
        fail($sformatf("QP_DATA%0d after presetn cut a QP command (%0d ps): 0x%08x, error %b",
                       i, offset_ps, rdata, slverr));
    end
    apb_unlock();
  endtask

  task automatic phase_counters();
    logic [31:0] value;
    apb_check(16'h038, count_acks, 32'hFFFFFFFF, 0);
    apb_check(16'h030, count_naks, 32'hFFFFFFFF, 0);
    apb_check(16'h034, count_rnrs, 32'hFFFFFFFF, 0);
    apb_check(16'h03C, count_cnps, 32'hFFFFFFFF, 0);
    apb_check(16'h040, count_tx_packets, 32'hFFFFFFFF, 0);
    value = 0;
    for (int q = 0; q < 256; q++) value += replay_count[q];
    apb_check(16'h044, value, 32'hFFFFFFFF, 0);
  endtask

  task automatic phase_clear();
    for (int offset = 'h020; offset <= 'h04C; offset += 4)
      apb_write(16'(offset), 32'h0, 4'hF, 0);
    count_acks = 0;
    count_naks = 0;
    count_rnrs = 0;
    count_cnps = 0;
    count_tx_packets = 0;
    peer_frames = 0;
    for (int q = 0; q < 256; q++) begin
      replay_count[q] = 0;
      replay_cycles[q].delete();
      first_replay_cycle[q] = -1;
    end
  endtask

  task automatic phase_retry_time(int q, logic [31:0] low, logic [31:0] high);
    longint delay;
    if (first_replay_cycle[q] < 0) begin
      fail($sformatf("QP %0d was never sent again", q));
      return;
    end
    delay = first_replay_cycle[q] - last_new_cycle[q];
    $display("QP %0d sent again %0d core cycles after its last new packet", q, delay);
    if (delay < longint'(low) || delay > longint'(high))
      fail($sformatf("QP %0d sent again after %0d cycles, expected %0d to %0d", q, delay, low, high));
  endtask

  // Every replay of QP q follows the previous send of its chain by low to
  // high cycles, the first one counted from its last new packet.
  task automatic phase_retry_gaps(int q, logic [31:0] low, logic [31:0] high);
    longint previous;
    longint gap;
    if (replay_cycles[q].size() == 0) begin
      fail($sformatf("QP %0d was never sent again", q));
      return;
    end
    previous = last_new_cycle[q];
    foreach (replay_cycles[q][i]) begin
      gap = replay_cycles[q][i] - previous;
      $display("QP %0d replay %0d, %0d core cycles after the previous send", q, i + 1, gap);
      if (gap < longint'(low) || gap > longint'(high))
        fail($sformatf("QP %0d replay %0d after %0d cycles, expected %0d to %0d", q, i + 1, gap, low, high));
      previous = replay_cycles[q][i];
    end
  endtask

  task automatic phase_no_replay(int q, int allowed, int least);
    if (replay_count[q] > allowed)
      fail($sformatf("QP %0d sent its chain again %0d times, at most %0d expected", q,
                     replay_count[q], allowed));
    if (replay_count[q] < least)
      fail($sformatf("QP %0d sent its chain again %0d times, at least %0d expected", q,
                     replay_count[q], least));
  endtask

  // Hold tready low once the chain of QP q has been sent again count times in
  // full, so that the next deadline falls while nothing can leave.
  task automatic phase_hold_replays(int q, int count);
    int waited;
    waited = 0;
    forever begin
      @(posedge mac_clk);
      #0.002;
      if (replay_count[q] >= count && !tx_in_frame && request_list[q].size() > 0
          && last_sent_psn[q] == request_list[q][$].psn)
        break;
      if (++waited > 60000) begin
        fail($sformatf("QP %0d was not sent again %0d times", q, count));
        break;
      end
    end
    tready_mode = 0;
  endtask

  // Wait until a beat on mac_tx has waited least cycles for tready
  task automatic phase_tx_held(int least, int limit);
    int waited;
    waited = 0;
    forever begin
      @(posedge mac_clk);
      #0.002;
      if (held && core_cycle - held_since >= longint'(least))
        break;
      if (++waited > limit) begin
        fail($sformatf("no beat on mac_tx held by tready for %0d cycles within %0d cycles", least, limit));
        break;
      end
    end
  endtask

  // ============================================================
  // Release of tready against the deadline sweep
  // ============================================================

  longint   tx_last_cycle[256];

  // QP q's chain has been sent again three times by its deadline alone, so
  // the replays mark the cycles at which the sweep reads its deadline, and
  // tready is now low with the fourth replay waiting. Raise tready so that
  // the fourth replay's last beat is taken offset cycles after the sixth
  // replay would have taken its own. frame_beats is the frame's length in
  // beats.
  task automatic phase_replay_release(int q, int offset, int frame_beats);
    longint period;
    longint target;
    longint release_cycle;
    if (replay_cycles[q].size() != 3) begin
      fail($sformatf("QP %0d sent again %0d times before the release, 3 expected", q,
                     replay_cycles[q].size()));
      return;
    end
    period = replay_cycles[q][2] - replay_cycles[q][1];
    if (replay_cycles[q][1] - replay_cycles[q][0] != period) begin
      fail($sformatf("QP %0d replays %0d and %0d cycles apart, the sweep period is not steady", q,
                     replay_cycles[q][1] - replay_cycles[q][0], period));
      return;
    end
    target = replay_cycles[q][2] + 3 * period;
    release_cycle = target + offset - frame_beats + 1;
    if (release_cycle <= core_cycle + 3) begin
      fail($sformatf("QP %0d release at cycle %0d is already past", q, release_cycle));
      return;
    end

    // tready for the edge release_cycle is set at the negedge before it
    while (core_cycle + 2 < release_cycle) begin
      @(negedge mac_clk);
      #0.0005;
    end
    tready_mode = 1;
    while (tx_last_cycle[q] < release_cycle) @(posedge mac_clk);
    $display("QP %0d last beat %0d cycles after the sixth sweep read (period %0d)", q,
             tx_last_cycle[q] - target, period);
    if (tx_last_cycle[q] - target != longint'(offset))
      fail($sformatf("QP %0d last beat %0d cycles after the sixth sweep read, %0d asked", q,
                     tx_last_cycle[q] - target, offset));
  endtask

  // Wait until mode 5 has held count READ responses and tready is up again
  task automatic phase_tx_done(int count, int limit);
    int waited;
    waited = 0;
    while (last_hold_count < count || tready_mode != 1) begin
      @(posedge mac_clk);
      if (++waited > limit) begin
        fail($sformatf("%0d of %0d READ responses held at their end within %0d cycles",
                       last_hold_count, count, limit));
        break;
      end
    end
    last_hold_count = 0;
  endtask

  task automatic phase_notices(int limit);
    int waited;
    waited = 0;
    while (notice_queue.size() > 0) begin
      @(posedge clk_emu);
      if (++waited > limit) begin
        fail($sformatf("notice 0x%032x not received", notice_queue[0]));
        break;
      end
    end
  endtask

  // With credit returns stopped, the block must spend exactly the credits it
  // holds, so a credit that it failed to count shows as a missing flit. The
  // first call stops the returns, the second counts the flits.
  longint credit_count_start = 0;
  bit     credit_count_frozen = 0;

  task automatic phase_credit_count(int expected, int wait_cycles);
    if (wait_cycles == 0) begin
      while (owed_credits > 0) @(posedge clk_emu);
      credit_count_frozen = credits_frozen;
      credits_frozen = 1;
      @(posedge clk_emu);
      #0.002;
      if (block_credits != expected)
        fail($sformatf("block holds %0d credits before the count, expected %0d", block_credits, expected));
      credit_count_start = flits_from_block;
      return;
    end
    repeat (wait_cycles) @(posedge clk_emu);
    #0.002;
    if (flits_from_block - credit_count_start != longint'(expected))
      fail($sformatf("block sent %0d flits on %0d credits", flits_from_block - credit_count_start, expected));
    else
      $display("block spent all %0d credits", expected);
    credits_frozen = credit_count_frozen;
  endtask

  task automatic phase_sent(int q, logic [23:0] psn, int limit);
    int waited;
    waited = 0;
    while (!(sent_any[q] && psn_ahead_or_equal(sent_max_psn[q], psn))) begin
      @(posedge mac_clk);
      if (++waited > limit) begin
        fail($sformatf("QP %0d request PSN 0x%06x not sent within %0d cycles", q, psn, limit));
        break;
      end
    end
  endtask

  task automatic phase_rx_idle(int extra);
    while (rx_queue.size() > 0 || peer_queue.size() > 0 || rx_current != null) @(posedge mac_clk);
    repeat (extra) @(posedge mac_clk);
  endtask

  task automatic phase_read_out(int q, int count, int limit);
    int waited;
    waited = 0;
    while (read_responses_sent[q] < count) begin
      @(posedge mac_clk);
      if (++waited > limit) begin
        fail($sformatf("QP %0d read response %0d not sent within %0d cycles", q, count, limit));
        break;
      end
    end
  endtask

  task automatic phase_figures();
    real value;
    string name;
    for (int w = 1; w <= 4; w++) begin
      name = w == 1 ? "hi_rx_beats_per_cycle" : w == 2 ? "lo_rx_beats_per_cycle"
           : w == 3 ? "hi_rx_cycles_per_packet" : "lo_rx_cycles_per_packet";
      // Only packets that the block accepted and delivered count
      if (w <= 2 && window_cycles[w] > 0)
        figure_value[name] = real'(window_accepted_beats[w]) / real'(window_cycles[w]);
      if (w > 2 && window_accepted[w] > 1)
        figure_value[name] = real'(window_last_first[w] - window_first_beat[w]) / real'(window_accepted[w] - 1);
      $display("window %s: %0d packets offered, %0d accepted, %0d beats accepted", name,
               window_packets[w], window_accepted[w], window_accepted_beats[w]);
    end
    if (latency_samples > 0)
      figure_value["ack_latency_cycles"] = real'(worst_latency);
    foreach (figure_value[key]) begin
      if (key == "switch_to_lo_ns" || key == "switch_to_hi_ns") continue;
      $display("FIGURE %s %0.3f", key, figure_value[key]);
    end
    check_figure("hi_rx_beats_per_cycle", 1.0, 1);
    check_figure("lo_rx_beats_per_cycle", 1.0, 1);
    check_figure("hi_tx_beats_per_cycle", 1.0, 1);
    check_figure("lo_tx_beats_per_cycle", 1.0, 1);
    check_figure("hi_rx_cycles_per_packet", 3.0, 0);
    check_figure("lo_rx_cycles_per_packet", 3.0, 0);
    check_figure("ack_latency_cycles", 13.0, 0);
    $display("latency samples %0d, receive beats accepted %0d", latency_samples, rx_beats_accepted);
  endtask

  task automatic check_figure(string name, real bound, bit at_least);
    string message;
    message = "";
    if (!figure_value.exists(name))
      message = $sformatf("figure %s was not measured", name);
    else if (at_least && figure_value[name] < bound)
      message = $sformatf("%s %0.3f below %0.1f", name, figure_value[name], bound);
    else if (!at_least && figure_value[name] > bound)
      message = $sformatf("%s %0.3f above %0.1f", name, figure_value[name], bound);
    if (message != "") begin
      $display("figure check failed: %s", message);
      fail(message);
    end
  endtask

  // ============================================================
  // Run
  // ============================================================

  initial begin
    string file;
    string case_folder;
    case_folder = "tests/cases";
    $timeformat(-9, 3, "", 0);
    trace = $test$plusargs("trace");
    void'($value$plusargs("print_errors=%d", print_limit));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    file = {case_folder, "/", test_name, ".hex"};
    for (int i = 0; i < PROGRAM_WORDS; i++) program_words[i] = '0;
    $readmemh(file, program_words);
    if (program_words[0] == 32'h0) begin
      $display("ERROR: no program in %s", file);
      error_count++;
      finish_run();
    end

    // Every reset at once, released together
    #40;
`ifdef TIMED
    // Registers start unknown in the netlist, and clk_core has no edge
    // while presetn is low, so presetn goes first and the other resets
    // follow once the core reset has seen clk_core run
    presetn = 1;
    repeat (4) @(posedge mac_clk);
    @(negedge clk_emu);
`endif
    rst_core_n = 1;
    rst_emu_n = 1;
    rst_ft_n = 1;
    presetn = 1;
    @(posedge clk_emu);
    #0.001;
    link_release_edge = emu_edge;
    credit_start_edge = emu_edge + 2;
    owed_credits = 64;
    link_in_reset = 0;
    @(posedge clk_hi);
    #0.001;
    ft_release_edge = ft_edge;
    ft_in_reset = 0;
    wait (mac_rx_tready === 1'b1);
    core_in_reset = 0;
    checks_armed = 1;
    run_program();
    phase_pools(100000);
    $display("GRANT flits %0d (%0d of an earlier epoch dropped), RESUME flits %0d, ERROR notices of code 2 %0d",
             grants_received, grants_dropped, resumes_sent, discard_notices);
    $display("mac_clk narrowest high pulse %0.3f ns, low pulse %0.3f ns; feedthrough cycles checked %0d",
             narrowest_high, narrowest_low, ft_checked);
`ifdef TIMED
    $display("TIMED transmit beats %0d, frames checked %0d; feedthrough cycles %0d; unknown-output cycles %0d",
             tx_beats_taken, tx_frames_checked, ft_checked, unknown_checked);
`endif
    finish_run();
  end

  // Watchdog in simulated time
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f us", limit_us));
    finish_run();
  end

endmodule

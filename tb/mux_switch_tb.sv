// ==============================================================
// mux_switch_tb.sv   core clock switches both ways under traffic
// ==============================================================

`timescale 1ns/1ps

module mux_switch_tb;

  localparam int SWITCHES = 8;

  // ============================================================
  // Clocks and ports
  // ============================================================

  logic clk_hi = 0;
  logic clk_lo = 0;
  logic clk_emu = 0;
  logic pclk = 0;

  logic rst_core_n = 0;
  logic rst_ft_n = 0;
  logic rst_emu_n = 0;
  logic presetn = 0;

  logic [255:0] mac_rx_tdata = '0;
  logic [31:0]  mac_rx_tkeep = '0;
  logic         mac_rx_tlast = 0;
  logic         mac_rx_tvalid = 0;
  logic         mac_rx_tready;
  logic         mac_tx_tvalid;
  logic         mac_tx_tready = 0;
  logic         mac_clk;

  logic [511:0] dma_in_data = '0;
  logic         dma_in_valid = 0;

  logic         emu_tx_credit = 0;

  logic [15:0]  apb_paddr = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  tsa dut (
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tkeep  (mac_rx_tkeep),
    .mac_rx_tlast  (mac_rx_tlast),
    .mac_rx_tuser  (1'b0),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_tready (mac_rx_tready),
    .mac_tx_tdata  (),
    .mac_tx_tkeep  (),
    .mac_tx_tlast  (),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready),
    .mac_clk       (mac_clk),
    .dma_in_data   (dma_in_data),
    .dma_in_valid  (dma_in_valid),
    .dma_out_data  (),
    .dma_out_valid (),
    .emu_rx_data   (128'd0),
    .emu_rx_valid  (1'b0),
    .emu_rx_credit (),
    .emu_tx_data   (),
    .emu_tx_valid  (),
    .emu_tx_credit (emu_tx_credit),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (4'hF),
    .apb_pprot     (3'b010),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .clk_emu       (clk_emu),
    .pclk          (pclk),
    .scan_clk      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_ft_n      (rst_ft_n),
    .rst_emu_n     (rst_emu_n),
    .presetn       (presetn),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      ()
  );

  // Sources start at unrelated phases
  initial begin
    #0.137;
    forever #0.5 clk_hi = ~clk_hi;
  end

  initial begin
    #0.411;
    forever #0.8 clk_lo = ~clk_lo;
  end

  initial begin
    #1.093;
    forever #2.5 clk_emu = ~clk_emu;
  end

  initial begin
    #2.71;
    forever #5.0 pclk = ~pclk;
  end

  // ============================================================
  // Probes at the mux
  // ============================================================

  // The output of the and-or cell is the clk_core root, and the
  // second select synchronizer drives the select at the mux.
  logic mux_out;
  logic mux_select;
  logic armed = 0;

`ifdef NETLIST
  assign mux_out = dut.\u_clocks.u_core_mux.u_cell .Y;
  assign mux_select = dut.\u_clocks.u_gfm_select.u_stage2 .QN;
`else
  assign mux_out = dut.u_clocks.u_core_mux.u_cell.Y;
  assign mux_select = dut.u_clocks.u_gfm_select.u_stage2.QN;
`endif

`ifdef TIMED
  // With the routed delays an output edge trails the source edge
  // that made it. Each source is taken at the cell's inputs through
  // its own enable, so that an edge of the old clock is never
  // credited to the new one when the two rise close together. The
  // root trails these by one cell delay, and mac_clk by the whole
  // tree below the root, hence its window of half a clk_hi period.
  logic mux_hi;
  logic mux_lo;

  assign mux_hi = dut.\u_clocks.u_core_mux.u_cell .A1 & dut.\u_clocks.u_core_mux.u_cell .A2;
  assign mux_lo = dut.\u_clocks.u_core_mux.u_cell .B1 & dut.\u_clocks.u_core_mux.u_cell .B2;

  mux_monitor #(.EDGE_WINDOW_NS(0.1)) u_monitor (
    .clock_out (mux_out),
    .select    (mux_select),
    .clock_hi  (mux_hi),
    .clock_lo  (mux_lo),
    .armed     (armed)
  );

  mux_monitor #(.EDGE_WINDOW_NS(0.5), .NAME("MAC")) u_forward_monitor (
    .clock_out (mac_clk),
    .select    (mux_select),
    .clock_hi  (mux_hi),
    .clock_lo  (mux_lo),
    .armed     (armed)
  );
`else
  mux_monitor u_monitor (
    .clock_out (mux_out),
    .select    (mux_select),
    .clock_hi  (clk_hi),
    .clock_lo  (clk_lo),
    .armed     (armed)
  );
`endif

  // ============================================================
  // Traffic
  // ============================================================

  // Frames of random bytes arrive back to back on the MAC receive
  // port, the feedthrough carries a beat in most clk_hi cycles and
  // the MAC client holds off transmit beats at random.
  bit traffic = 0;
  int frame_left = 0;
  longint rx_beats = 0;
  longint dma_beats = 0;

  always @(negedge mac_clk) begin
    if (traffic) begin
      if (mac_rx_tvalid && mac_rx_tlast) frame_left = 0;
      if (frame_left == 0) frame_left = 2 + $urandom_range(0, 6);
      mac_rx_tvalid = $urandom_range(0, 9) != 0;
      for (int word = 0; word < 8; word++)
        mac_rx_tdata[word * 32 +: 32] = $urandom;
      mac_rx_tlast = frame_left == 1;
      mac_rx_tkeep = frame_left == 1 ? 32'hFFFF_FFFF >> $urandom_range(0, 31) : 32'hFFFF_FFFF;
      if (mac_rx_tvalid) frame_left--;
      mac_tx_tready = $urandom_range(0, 3) != 0;
    end
  end

  longint mac_edges = 0;
  bit     trace_beats = 0;

  always @(posedge mac_clk) begin
    if (traffic) mac_edges++;
    if (mac_rx_tvalid === 1'b1 && mac_rx_tready === 1'b1) begin
      rx_beats++;
      if (trace_beats)
        $display("MUX BEAT %0d edge %0d last %b data %08x", rx_beats, mac_edges, mac_rx_tlast,
                 mac_rx_tdata[31:0] ^ mac_rx_tdata[255:224]);
    end
  end

  always @(negedge clk_hi) begin
    if (traffic) begin
      dma_in_valid = $urandom_range(0, 3) != 0;
      for (int word = 0; word < 16; word++)
        dma_in_data[word * 32 +: 32] = $urandom;
      if (dma_in_valid) dma_beats++;
    end
  end

  // The emulator's receiver returns its 64 credits
  task automatic return_credits();
    repeat (64) begin
      @(negedge clk_emu);
      emu_tx_credit = 1;
    end
    @(negedge clk_emu);
    emu_tx_credit = 0;
  endtask

  // ============================================================
  // APB
  // ============================================================

  int errors = 0;

  task automatic apb_transfer(bit write, logic [15:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1;
    @(negedge pclk);
    apb_penable = 1;
    repeat (200) begin
      #0.001;
      if (apb_pready === 1'b1) break;
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $display("MUX APB access to 0x%03x failed", address);
      errors++;
    end
    rdata = apb_prdata;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // CONTROL.CLOCK_SELECT, then STATUS until the switch has settled
  task automatic switch_to(bit to_lo);
    logic [31:0] status;
    bit settled;
    apb_transfer(1, 16'h004, {31'd0, to_lo}, status);
    settled = 0;
    repeat (40) begin
      apb_transfer(0, 16'h008, 32'd0, status);
      if (status[0] == to_lo && !status[1]) begin
        settled = 1;
        break;
      end
    end
    if (!settled) begin
      $display("MUX STATUS did not show clk_%s active", to_lo ? "lo" : "hi");
      errors++;
    end
  endtask

  // ============================================================
  // Run
  // ============================================================

  initial begin
    realtime start;

    // Read here, since a process of its own would move the random
    // streams of the processes declared after it
    trace_beats = $test$plusargs("trace_beats");

    // presetn first, so that clk_core runs while the core reset is low
    #30.0;
    @(negedge pclk);
    presetn = 1;
    repeat (4) @(posedge clk_hi);
    rst_ft_n = 1;
    start = $realtime;
    while (mac_clk !== 1'b1 && $realtime - start < 100.0) @(clk_hi);
    repeat (4) @(posedge mac_clk);
    rst_core_n = 1;
    rst_emu_n = 1;
    fork
      return_credits();
    join_none

    start = $realtime;
    while (mac_rx_tready !== 1'b1 && $realtime - start < 2000.0) @(posedge clk_hi);
    if (mac_rx_tready !== 1'b1) begin
      $display("MUX mac_rx_tready never rose after reset");
      errors++;
    end
    traffic = 1;
    repeat (100) @(posedge mac_clk);

    // Waits of random length between switches vary the phase of the
    // sources at the select change.
    armed = 1;
    for (int index = 0; index < SWITCHES; index++) begin
      switch_to(1);
      $display("MUX STEP %0d to clk_lo settled at %0.3f ns: %0d receive beats in %0d mac_clk edges",
               2 * index + 1, $realtime, rx_beats, mac_edges);
      repeat ($urandom_range(50, 400)) @(posedge clk_hi);
      switch_to(0);
      $display("MUX STEP %0d to clk_hi settled at %0.3f ns: %0d receive beats in %0d mac_clk edges",
               2 * index + 2, $realtime, rx_beats, mac_edges);
      repeat ($urandom_range(50, 400)) @(posedge clk_hi);
    end

    u_monitor.report();
`ifdef TIMED
    u_forward_monitor.report();
`endif
    $display("MUX TRAFFIC %0d receive beats accepted in %0d mac_clk edges, %0d feedthrough beats",
             rx_beats, mac_edges, dma_beats);
    $display("MUX ERRORS %0d", errors);
    $finish;
  end

endmodule

// ==============================================================
// reset_xcheck_tb.sv   unknown control outputs after power-up reset
// ==============================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ============================================================
  // Clocks and ports
  // ============================================================

  logic clk_hi = 0;
  logic clk_lo = 0;
  logic clk_emu = 0;
  logic pclk = 0;
  logic scan_clk = 0;

  logic rst_core_n;
  logic rst_ft_n;
  logic rst_emu_n;
  logic presetn;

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
  logic         mac_tx_tready = 1;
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
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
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
  // Checks
  // ============================================================

  // Cycles each domain must be watched after its reset ends. The
  // core count runs well past the 260-cycle QP table clear.
  localparam int CORE_CYCLES = 600;
  localparam int FT_CYCLES   = 600;
  localparam int LINK_CYCLES = 200;
  localparam int APB_CYCLES  = 100;

  bit core_armed = 0;
  bit ft_armed = 0;
  bit link_armed = 0;
  bit apb_armed = 0;

  int core_cycles = 0;
  int ft_cycles = 0;
  int link_cycles = 0;
  int apb_cycles = 0;
  int clock_samples = 0;

  int sample_count[string];
  int unknown_count[string];
  realtime first_unknown[string];
  int error_count = 0;

  function automatic void sample(string name, logic [255:0] value);
    if (!sample_count.exists(name)) begin
      sample_count[name] = 0;
      unknown_count[name] = 0;
      first_unknown[name] = -1;
    end
    sample_count[name]++;
    if ($isunknown(value)) begin
      if (unknown_count[name] == 0)
        first_unknown[name] = $realtime;
      unknown_count[name]++;
      error_count++;
      if (error_count <= 40)
        $display("XCHECK unknown %s at %0.3f ns", name, $realtime);
    end
  endfunction

  // Outputs are sampled at the falling edge, half a cycle after the
  // registers that drive them have been clocked.
  always @(negedge mac_clk) begin
    if (core_armed) begin
      core_cycles++;
      sample("mac_rx_tready", 256'(mac_rx_tready));
      sample("mac_tx_tvalid", 256'(mac_tx_tvalid));
      if (mac_tx_tvalid === 1'b1) begin
        sample("mac_tx_tlast while valid", 256'(mac_tx_tlast));
        sample("mac_tx_tkeep while valid", 256'(mac_tx_tkeep));
        sample("mac_tx_tdata while valid", mac_tx_tdata);
      end
    end
  end

  always @(negedge clk_hi) begin
    if (ft_armed) begin
      ft_cycles++;
      sample("dma_out_valid", 256'(dma_out_valid));
      if (dma_out_valid === 1'b1) begin
        sample("dma_out_data[255:0] while valid", dma_out_data[255:0]);
        sample("dma_out_data[511:256] while valid", dma_out_data[511:256]);
      end
    end
  end

  always @(negedge clk_emu) begin
    if (link_armed) begin
      link_cycles++;
      sample("emu_rx_credit", 256'(emu_rx_credit));
      sample("emu_tx_valid", 256'(emu_tx_valid));
      if (emu_tx_valid === 1'b1)
        sample("emu_tx_data while valid", 256'(emu_tx_data));
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_cycles++;
      sample("apb_pready", 256'(apb_pready));
      sample("apb_pslverr", 256'(apb_pslverr));
      sample("apb_prdata", 256'(apb_prdata));
    end
  end

  // mac_clk at every edge of both sources, and at each of its own changes
  always @(clk_hi or clk_lo or mac_clk) begin
    if (apb_armed) begin
      clock_samples++;
      sample("mac_clk", 256'(mac_clk));
    end
  end

  // ============================================================
  // Stimulus
  // ============================================================

  // The emulator's receiver returns its 64 credits, one a cycle, so
  // that the power-up ERROR flit leaves on the link.
  task automatic return_credits();
    repeat (64) begin
      @(negedge clk_emu);
      emu_tx_credit = 1;
    end
    @(negedge clk_emu);
    emu_tx_credit = 0;
  endtask

  // A few feedthrough beats, so that dma_out_data is seen while valid
  task automatic feedthrough_beats();
    repeat (8) begin
      @(negedge clk_hi);
      dma_in_valid = 1;
      dma_in_data = {16{$urandom}};
    end
    @(negedge clk_hi);
    dma_in_valid = 0;
  endtask

  task automatic apb_read(logic [15:0] address);
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = 0;
    apb_psel = 1;
    @(negedge pclk);
    apb_penable = 1;
    repeat (40) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Waits for rising edges of one clock, or gives up after 1000 ns
  task automatic rising_edges(string name, int count);
    bit seen;
    repeat (count) begin
      seen = 0;
      fork
        begin
          fork
            begin
              case (name)
                "pclk":    @(posedge pclk);
                "clk_hi":  @(posedge clk_hi);
                "clk_emu": @(posedge clk_emu);
                default:   @(posedge mac_clk);
              endcase
              seen = 1;
            end
            #1000.0;
          join_any
          disable fork;
        end
      join
      if (!seen) begin
        $display("XCHECK %s has no rising edge within 1000 ns", name);
        error_count++;
        return;
      end
    end
  endtask

  // ============================================================
  // Run
  // ============================================================

  string skipped = "";

  initial begin
    realtime start;
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped != "")
      $display("XCHECK case: %s is never asserted", skipped);
    $display("XCHECK rule dma_out_data is checked only while dma_out_valid is high, because its registers have no reset");
    $display("XCHECK rule mac_tx_tdata, tkeep and tlast and emu_tx_data are checked only while their valid is high, as the stream and link rules allow");
    $display("XCHECK rule scan_out is not checked, because it follows the last register of each chain in functional use");

    // Every reset low from power-up, except one left off by a case
    rst_core_n = skipped == "rst_core_n";
    rst_ft_n = skipped == "rst_ft_n";
    rst_emu_n = skipped == "rst_emu_n";
    presetn = skipped == "presetn";

    // presetn for at least 20 ns and two pclk edges
    start = $realtime;
    rising_edges("pclk", 2);
    if ($realtime - start < 20.0) #(20.0 - ($realtime - start));
    @(negedge pclk);
    presetn = 1;
    apb_armed = 1;
    $display("XCHECK release presetn at %0.3f ns", $realtime);

    rising_edges("clk_hi", 2);
    @(negedge clk_hi);
    rst_ft_n = 1;
    ft_armed = 1;
    $display("XCHECK release rst_ft_n at %0.3f ns", $realtime);

    // clk_core runs only once presetn is high, and the core reset must
    // see two of its edges
    rising_edges("mac_clk", 2);
    rising_edges("clk_emu", 2);
    @(negedge mac_clk);
    rst_core_n = 1;
    core_armed = 1;
    $display("XCHECK release rst_core_n at %0.3f ns", $realtime);
    @(negedge clk_emu);
    rst_emu_n = 1;
    link_armed = 1;
    $display("XCHECK release rst_emu_n at %0.3f ns", $realtime);

    fork
      return_credits();
      feedthrough_beats();
    join_none

    // One register of each domain, to move pready, pslverr and prdata
    rising_edges("mac_clk", 10);
    apb_read(16'h000);
    apb_read(16'h00C);

    start = $realtime;
    while ((core_cycles < CORE_CYCLES || ft_cycles < FT_CYCLES || link_cycles < LINK_CYCLES
            || apb_cycles < APB_CYCLES) && $realtime - start < 5000.0)
      @(negedge pclk);

    $display("XCHECK cycles checked: core %0d, clk_hi %0d, clk_emu %0d, pclk %0d, mac_clk samples %0d",
             core_cycles, ft_cycles, link_cycles, apb_cycles, clock_samples);
    if (core_cycles < CORE_CYCLES || ft_cycles < FT_CYCLES || link_cycles < LINK_CYCLES
        || apb_cycles < APB_CYCLES) begin
      $display("XCHECK too few cycles checked");
      error_count++;
    end
    foreach (sample_count[name])
      $display("XCHECK signal %s samples %0d unknown %0d first %0.3f ns",
               name, sample_count[name], unknown_count[name], first_unknown[name]);
    if (error_count == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule

// ==============================================================
// scan_shift_tb.sv   shift through every scan chain of a netlist
// ==============================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // ============================================================
  // Ports
  // ============================================================

  logic        scan_clk = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tsa dut (
    .mac_rx_tdata  (256'd0),
    .mac_rx_tkeep  (32'd0),
    .mac_rx_tlast  (1'b0),
    .mac_rx_tuser  (1'b0),
    .mac_rx_tvalid (1'b0),
    .mac_rx_tready (),
    .mac_tx_tdata  (),
    .mac_tx_tkeep  (),
    .mac_tx_tlast  (),
    .mac_tx_tvalid (),
    .mac_tx_tready (1'b0),
    .mac_clk       (),
    .dma_in_data   (512'd0),
    .dma_in_valid  (1'b0),
    .dma_out_data  (),
    .dma_out_valid (),
    .emu_rx_data   (128'd0),
    .emu_rx_valid  (1'b0),
    .emu_rx_credit (),
    .emu_tx_data   (),
    .emu_tx_valid  (),
    .emu_tx_credit (1'b0),
    .apb_paddr     (16'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .clk_hi        (1'b0),
    .clk_lo        (1'b0),
    .clk_emu       (1'b0),
    .pclk          (1'b0),
    .scan_clk      (scan_clk),
    .rst_core_n    (1'b1),
    .rst_ft_n      (1'b1),
    .rst_emu_n     (1'b1),
    .presetn       (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 100 MHz shift clock
  always #5.0 scan_clk = ~scan_clk;

  // ============================================================
  // Patterns
  // ============================================================

  // One xorshift generator a chain, seeded apart, so that a chain fed
  // from the wrong input shows a different sequence.
  logic [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // ============================================================
  // Shift
  // ============================================================

  logic [31:0] lengths [CHAINS];
  bit          sent [CHAINS][$];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          printed [CHAINS];

  initial begin
    string chain_file;
    int longest;
    int cycles;
    int failures;
    bit expected;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN no +chains file");
      $error("scan shift not run");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      lengths[chain] = 0;
    $readmemh(chain_file, lengths);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        $display("SCAN no length for chain %0d", chain);
        $error("scan shift not run");
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      checked[chain] = 0;
      mismatches[chain] = 0;
      printed[chain] = 0;
    end

    // Each chain is filled once and then emptied twice, so every bit
    // that leaves it after the first fill is compared.
    cycles = 3 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);

      // The bit shifted in at cycle k leaves at cycle k + length. Every
      // register inverts (QN), so an odd length inverts the chain.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          expected = sent[chain][cycle - lengths[chain]] ^ lengths[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (printed[chain] < 10) begin
              printed[chain]++;
              $display("SCAN MISMATCH chain %0d bit %0d position %0d expected %b got %b",
                       chain, cycle - lengths[chain],
                       lengths[chain] - 1 - (cycle - lengths[chain]) % lengths[chain],
                       expected, scan_out[chain]);
            end
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d checked %0d mismatches %0d",
               chain, lengths[chain], checked[chain], mismatches[chain]);
      failures += mismatches[chain];
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift mismatches");
    end
    $finish;
  end

endmodule

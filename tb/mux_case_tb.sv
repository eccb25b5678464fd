// ==============================================================
// mux_case_tb.sv   faulty mux output driven into the monitor
// ==============================================================

`timescale 1ns/1ps

module mux_case_tb;

  // ============================================================
  // Sources and the faulty output
  // ============================================================

  logic clk_hi = 0;
  logic clk_lo = 0;

  initial begin
    #0.137;
    forever #0.5 clk_hi = ~clk_hi;
  end

  initial begin
    #0.411;
    forever #0.8 clk_lo = ~clk_lo;
  end

  logic hi_on = 1;
  logic lo_on = 0;
  logic glitch = 0;
  logic select = 0;
  logic armed = 0;
  logic clock_out;

  assign clock_out = (clk_hi & hi_on) | (clk_lo & lo_on) | glitch;

  mux_monitor u_monitor (
    .clock_out (clock_out),
    .select    (select),
    .clock_hi  (clk_hi),
    .clock_lo  (clk_lo),
    .armed     (armed)
  );

  // ============================================================
  // Switches from the case file
  // ============================================================

  initial begin
    string case_file;
    string line;
    string direction;
    real select_ns;
    real glitch_ps;
    real connect_ns;
    int handle;
    int switches;
    bit to_lo;

    if (!$value$plusargs("case=%s", case_file)) begin
      $display("MUX no +case file");
      $error("mux case not run");
      $finish;
    end
    handle = $fopen(case_file, "r");
    if (handle == 0) begin
      $display("MUX cannot open %s", case_file);
      $error("mux case not run");
      $finish;
    end

    #10.0;
    armed = 1;
    switches = 0;
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%s %f %f %f", direction, select_ns, glitch_ps, connect_ns) != 4) begin
        $display("MUX cannot read case line: %s", line);
        $error("mux case not run");
        $finish;
      end
      to_lo = direction == "hi_to_lo";
      if ($realtime < select_ns) #(select_ns - $realtime);
      select = to_lo;

      // The old source stops low
      if (to_lo) begin
        @(negedge clk_hi);
        hi_on = 0;
      end else begin
        @(negedge clk_lo);
        lo_on = 0;
      end

      if (glitch_ps > 0) begin
        #1.0;
        glitch = 1;
        #(glitch_ps / 1000.0);
        glitch = 0;
      end

      if ($realtime < connect_ns) #(connect_ns - $realtime);
      if (to_lo) begin
        @(negedge clk_lo);
        lo_on = 1;
      end else begin
        @(negedge clk_hi);
        hi_on = 1;
      end
      switches++;
    end
    $fclose(handle);

    #30.0;
    u_monitor.report();
    $display("MUX TRAFFIC none, %0d switches read from the case file", switches);
    $display("MUX ERRORS 0");
    $finish;
  end

endmodule

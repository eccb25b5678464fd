// ==============================================================
// tsa_sync_checks.sv   checkers of the synchronizer wrappers
// ==============================================================

`timescale 1ns/1ps

// ==============================================================
// Data and clock-mux synchronizers
// ==============================================================

module tsa_sync_depth_check #(
  parameter int WIDTH   = 1,
  parameter int STAGES  = 2,
  parameter bit FALLING = 1'b0
) (
  input logic             clock,
  input logic [WIDTH-1:0] data_in,
  input logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] expected [STAGES];
  int unsigned      edges = 0;
  int unsigned      judged = 0;
  int unsigned      errors = 0;

  // Judged in the active region of the edge, so that data_out still holds
  // the value of the previous edge, as the stages themselves see it
  task automatic judge();
    if (edges >= STAGES) begin
      judged++;
      if (data_out !== expected[STAGES-1]) begin
        errors++;
        $error("%m: output %h is not the input of %0d %s edges before (%h)",
               data_out, STAGES, FALLING ? "falling" : "rising", expected[STAGES-1]);
      end
    end
    for (int stage = STAGES - 1; stage > 0; stage--)
      expected[stage] <= expected[stage-1];
    expected[0] <= data_in;
    if (edges < STAGES) edges <= edges + 1;
  endtask

  if (FALLING) begin : g_falling
    always @(negedge clock) judge();
  end else begin : g_rising
    always @(posedge clock) judge();
  end

endmodule

// ==============================================================
// Reset synchronizer
// ==============================================================

module tsa_reset_depth_check #(
  parameter int STAGES = 2
) (
  input logic clock,
  input logic reset_n,
  input logic scan_mode,
  input logic reset
);

  int unsigned edges_since_release = 0;
  int unsigned judged = 0;
  int unsigned releases = 0;
  int unsigned assertions = 0;
  int unsigned errors = 0;
  int unsigned assertion_errors = 0;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      edges_since_release <= 0;
    end else begin
      judged++;
      if (edges_since_release == STAGES - 1 && !scan_mode) releases++;
      if (reset !== !(edges_since_release >= STAGES || scan_mode)) begin
        errors++;
        $error("%m: reset is %b after %0d rising edges since release (release after %0d)",
               reset, edges_since_release, STAGES);
      end
      if (edges_since_release < STAGES) edges_since_release <= edges_since_release + 1;
    end
  end

  // Assertion is asynchronous, so reset must be high 1 ps after reset_n falls
  always @(negedge reset_n)
    #0.001 if (reset_n === 1'b0 && scan_mode === 1'b0) begin
      assertions++;
      if (reset !== 1'b1) begin
        assertion_errors++;
        $error("%m: reset_n is low but reset is %b", reset);
      end
    end

endmodule

// ==============================================================
// Second stage of a synchronizer cell pair
// ==============================================================

// The wrappers are flattened away in some builds, while their cells keep
// their instance names. Every u_stage2 cell must take D from a flop of its
// own clock edge, so D may change only in the time step of that edge.
module tsa_stage_check #(
  parameter bit FALLING = 1'b0
) (
  input logic CLK,
  input logic D
);

  function automatic bit named_stage2(string path);
    string key = "u_stage2";
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) return 1'b1;
    return 1'b0;
  endfunction

  bit          named = 1'b0;
  int unsigned edges = 0;
  int unsigned judged = 0;
  int unsigned errors = 0;
  realtime     previous_edge = 0.0;
  realtime     last_change = 0.0;

  initial named = named_stage2($sformatf("%m"));

  always @(posedge D or negedge D) last_change = $realtime;

  task automatic judge();
    if (named) begin
      if (edges >= 1) begin
        judged++;
        if (last_change > previous_edge && last_change < $realtime) begin
          errors++;
          $error("%m: D changed at %0t, between active clock edges at %0t and %0t",
                 last_change, previous_edge, $realtime);
        end
      end
      previous_edge = $realtime;
      if (edges < 1) edges++;
    end
  endtask

  if (FALLING) begin : g_falling
    always @(negedge CLK) judge();
  end else begin : g_rising
    always @(posedge CLK) judge();
  end

endmodule

// ==============================================================
// sync_unit_tb.sv   unit testbench of the synchronizer wrappers
// ==============================================================

`timescale 1ns/1ps

module sync_unit_tb;

  localparam int WIDTH = 4;

  localparam realtime FAST_PERIOD  = 1.0;
  localparam realtime SLOW_PERIOD  = 1.6;
  localparam realtime RESET_PERIOD = 5.0;

  // ============================================================
  // Seed and run length
  // ============================================================

  bit [31:0]   random_state;
  int unsigned seed = 1;
  realtime     run_ns = 4000.0;

  // Xorshift draws from a scrambled seed. The built-in $random is
  // avoided because its first draws step evenly from one seed to the
  // next and its low bit alternates.
  function automatic bit [31:0] scramble(bit [31:0] value);
    value = (value ^ (value >> 16)) * 32'h7feb352d;
    value = (value ^ (value >> 15)) * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  function automatic int unsigned draw(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  realtime fast_phase;
  realtime slow_phase;
  realtime reset_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_ns=%f", run_ns));
    random_state = scramble(seed) | 32'd1;
    $timeformat(-9, 3, " ns", 0);
    fast_phase  = 0.1 + draw(1000) * 0.001;
    slow_phase  = 0.1 + draw(1600) * 0.001;
    reset_phase = 0.1 + draw(5000) * 0.001;
    $display("SYNC seed %0d phases fast %.3f slow %.3f reset %.3f ns",
             seed, fast_phase, slow_phase, reset_phase);
  end

  // ============================================================
  // Clocks
  // ============================================================

  logic fast_clock = 1'b0;
  logic slow_clock = 1'b0;
  logic reset_clock = 1'b0;

  // Each start waits one delta so that the phases are drawn first
  initial begin
    #0;
    #(fast_phase);
    forever #(FAST_PERIOD / 2) fast_clock = ~fast_clock;
  end

  initial begin
    #0;
    #(slow_phase);
    forever #(SLOW_PERIOD / 2) slow_clock = ~slow_clock;
  end

  initial begin
    #0;
    #(reset_phase);
    forever #(RESET_PERIOD / 2) reset_clock = ~reset_clock;
  end

  // ============================================================
  // Sources
  // ============================================================

  logic [WIDTH-1:0] data_in;
  logic             clock_data_in;
  logic             reset_n;
  logic             scan_mode;

  initial begin
    #0;
    data_in       = draw(1 << WIDTH);
    clock_data_in = draw(2);
    scan_mode     = 1'b0;
    #0.05 reset_n = 1'b0;
  end

  // tsa_sync runs on the fast clock with data from the slow one
  always @(posedge slow_clock)
    if (draw(2)) data_in <= data_in ^ WIDTH'(1 + draw((1 << WIDTH) - 1));

  // tsa_clock_sync runs on the slow clock with data from the fast one
  always @(posedge fast_clock)
    if (draw(3) == 0) clock_data_in <= ~clock_data_in;

  // Reset pulses of one to three source cycles. scan_mode is held
  // high through the third quarter of the run.
  int unsigned reset_cycles = 2;

  always @(posedge reset_clock) begin
    if (reset_cycles > 0) begin
      reset_cycles <= reset_cycles - 1;
    end else begin
      reset_n      <= ~reset_n;
      reset_cycles <= reset_n ? draw(3) : draw(4);
    end
    scan_mode <= $realtime > run_ns / 2 && $realtime < run_ns * 3 / 4;
  end

  // ============================================================
  // Wrappers
  // ============================================================

  logic [WIDTH-1:0] data_out;
  logic             clock_data_out;
  logic             reset;

  tsa_sync #(.WIDTH(WIDTH)) u_data_sync (
    .clock    (fast_clock),
    .data_in  (data_in),
    .data_out (data_out)
  );

  tsa_clock_sync u_clock_sync (
    .clock    (slow_clock),
    .data_in  (clock_data_in),
    .data_out (clock_data_out)
  );

  tsa_reset_sync u_reset_sync (
    .clock     (fast_clock),
    .reset_n   (reset_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  // ============================================================
  // Checks
  // ============================================================

  tsa_sync_depth_check #(.WIDTH(WIDTH), .STAGES(2), .FALLING(1'b0)) u_data_check (
    .clock    (fast_clock),
    .data_in  (data_in),
    .data_out (data_out)
  );

  tsa_sync_depth_check #(.WIDTH(1), .STAGES(2), .FALLING(1'b1)) u_clock_check (
    .clock    (slow_clock),
    .data_in  (clock_data_in),
    .data_out (clock_data_out)
  );

  tsa_reset_depth_check #(.STAGES(2)) u_reset_check (
    .clock     (fast_clock),
    .reset_n   (reset_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  // ============================================================
  // Verdict
  // ============================================================

  // Counts of the cell checks bound below, second stages only
  wire [31:0] stage_judged [WIDTH + 1];
  wire [31:0] stage_errors [WIDTH + 1];

  for (genvar index = 0; index < WIDTH; index++) begin : g_stage_count
    assign stage_judged[index] = u_data_sync.g_bit[index].u_stage2.u_stage_check.judged;
    assign stage_errors[index] = u_data_sync.g_bit[index].u_stage2.u_stage_check.errors;
  end

  assign stage_judged[WIDTH] = u_clock_sync.u_stage2.u_stage_check.judged;
  assign stage_errors[WIDTH] = u_clock_sync.u_stage2.u_stage_check.errors;

  task automatic report(string name, int unsigned judged, int unsigned errors,
                        inout int unsigned failures);
    $display("SYNC check %s judged %0d errors %0d", name, judged, errors);
    if (judged == 0 || errors != 0) failures++;
  endtask

  int unsigned failures = 0;

  initial begin
    #(run_ns);

    report("data_depth", u_data_check.judged, u_data_check.errors, failures);
    report("clock_depth", u_clock_check.judged, u_clock_check.errors, failures);
    report("reset_edges", u_reset_check.judged, u_reset_check.errors, failures);
    report("reset_assertions", u_reset_check.assertions, u_reset_check.assertion_errors, failures);

    // Release edges are judged among reset_edges, so they only need to occur
    $display("SYNC releases %0d", u_reset_check.releases);
    if (u_reset_check.releases == 0) failures++;

    for (int index = 0; index < WIDTH; index++)
      report($sformatf("data_stage2[%0d]", index), stage_judged[index], stage_errors[index], failures);
    report("clock_stage2", stage_judged[WIDTH], stage_errors[WIDTH], failures);

    if (failures == 0)
      $display("SYNC UNIT PASS seed %0d", seed);
    else
      $display("SYNC UNIT FAIL seed %0d: %0d checks failed or judged nothing", seed, failures);
    $finish;
  end

endmodule

// ==============================================================
// Cell checks
// ==============================================================

bind DFFHQNx1_ASAP7_75t_SL tsa_stage_check #(.FALLING(1'b0)) u_stage_check (
  .CLK (CLK),
  .D   (D)
);

bind DFFLQNx1_ASAP7_75t_SL tsa_stage_check #(.FALLING(1'b1)) u_stage_check (
  .CLK (CLK),
  .D   (D)
);

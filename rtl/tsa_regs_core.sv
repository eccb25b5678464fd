// ==============================================================
// tsa_regs_core.sv   core-domain registers, counters, QP commands
// ==============================================================

module tsa_regs_core
  import tsa_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    core_reset,

  // Request from the APB side, held until acknowledged
  input  logic                    request,
  input  logic [5:0]              request_address,
  input  logic                    request_write,
  input  logic [31:0]             request_data,
  input  logic [3:0]              request_strobe,
  input  logic [7:0]              request_qpn,
  input  logic [127:0]            request_record,
  output logic                    acknowledge,
  output logic                    response_error,
  output logic [31:0]             response_data,
  output logic [127:0]            response_record,

  // Configuration
  output logic [15:0]             cfg_timebase_hi,
  output logic [15:0]             cfg_timebase_lo,
  output logic [5:0]              cfg_retry_delay,
  output logic [5:0]              cfg_rnr_delay,

  // QP commands
  output logic                    qp_command_valid,
  input  logic                    qp_command_ready,
  output logic [1:0]              qp_command_op,
  output logic [7:0]              qp_command_qpn,
  output logic [127:0]            qp_command_record,
  input  logic                    qp_read_valid,
  input  logic [127:0]            qp_read_record,

  // Counter events of three units, one pulse a count each
  input  logic [3*COUNT_EVENTS-1:0] events
);

  // Word addresses
  localparam logic [5:0] ADDRESS_TIMEBASE      = 6'h03;
  localparam logic [5:0] ADDRESS_TIMEOUT       = 6'h04;
  localparam logic [5:0] ADDRESS_COUNTER_FIRST = 6'h08;
  localparam logic [5:0] ADDRESS_QP_COMMAND    = 6'h25;

  localparam logic [1:0] OP_READ = 2'd2;

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_COMMAND = 2'd1;
  localparam logic [1:0] STATE_READ    = 2'd2;
  localparam logic [1:0] STATE_DONE    = 2'd3;

  function automatic logic [5:0] limit_delay(input logic [5:0] delay);
    return delay > 6'd31 ? 6'd31 : delay;
  endfunction

  // Ticks of at least 32 cycles keep the 16-tick boundaries of the QP unit's
  // deadline ages at least 512 cycles apart
  function automatic logic [15:0] limit_timebase(input logic [15:0] cycles);
    return cycles < 16'd32 ? 16'd32 : cycles;
  endfunction

  // ============================================================
  // Request handshake
  // ============================================================

  logic       request_core;
  logic       handshake_reset;
  logic [1:0] state;
  logic       abandoned;
  logic       start;
  logic       finish;
  logic [1:0] request_op;
  logic       request_counter;
  logic [3:0] counter_index;

  tsa_sync u_request_sync (
    .clock    (clk_core),
    .data_in  (request),
    .data_out (request_core)
  );

  // The handshake keeps an answer through the reset, so it takes the reset
  // from two flops. core_reset itself can change in the setup window of an
  // edge and leave STATE_DONE with no acknowledge.
  tsa_sync u_handshake_reset_sync (
    .clock    (clk_core),
    .data_in  (core_reset),
    .data_out (handshake_reset)
  );

  assign start           = state == STATE_IDLE && request_core && !handshake_reset;
  assign request_op      = request_strobe[0] ? request_data[1:0] : 2'd0;
  assign request_counter = request_address >= ADDRESS_COUNTER_FIRST
                        && request_address < ADDRESS_COUNTER_FIRST + 6'(COUNT_EVENTS);
  assign counter_index   = 4'(request_address - ADDRESS_COUNTER_FIRST);

  // The request is dropped only by an APB reset, and the command then
  // finishes without an acknowledge
  assign finish = abandoned || !request_core;

  // While the core is in reset every request is answered with an error,
  // so the handshake itself is not reset by core_reset. An answer already
  // given is left as it is, because the APB side may be sampling it.
  always_ff @(posedge clk_core) begin
    if (handshake_reset) begin
      abandoned        <= 1'b0;
      qp_command_valid <= 1'b0;
      if (state != STATE_DONE) begin
        state          <= request_core ? STATE_DONE : STATE_IDLE;
        acknowledge    <= request_core;
        response_error <= 1'b1;
      end else if (!request_core) begin
        state       <= STATE_IDLE;
        acknowledge <= 1'b0;
      end
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_core) begin
            response_error <= 1'b0;
            if (request_write && request_address == ADDRESS_QP_COMMAND && request_op != 2'd0) begin
              qp_command_valid <= 1'b1;
              state            <= STATE_COMMAND;
            end else begin
              acknowledge <= 1'b1;
              state       <= STATE_DONE;
            end
          end
        end
        STATE_COMMAND: begin
          if (!request_core) begin
            abandoned <= 1'b1;
          end
          if (qp_command_ready) begin
            qp_command_valid <= 1'b0;
            if (qp_command_op == OP_READ) begin
              state <= STATE_READ;
            end else begin
              acknowledge <= !finish;
              state       <= finish ? STATE_IDLE : STATE_DONE;
              abandoned   <= 1'b0;
            end
          end
        end
        STATE_READ: begin
          if (!request_core) begin
            abandoned <= 1'b1;
          end
          if (qp_read_valid) begin
            acknowledge <= !finish;
            state       <= finish ? STATE_IDLE : STATE_DONE;
            abandoned   <= 1'b0;
          end
        end
        default: begin
          if (!request_core) begin
            acknowledge <= 1'b0;
            state       <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Command fields, and the record read back
  always_ff @(posedge clk_core) begin
    if (start) begin
      qp_command_op     <= request_op;
      qp_command_qpn    <= request_qpn;
      qp_command_record <= request_record;
    end else if (state == STATE_READ && qp_read_valid) begin
      qp_command_record <= qp_read_record;
    end
  end

  assign response_record = qp_command_record;

  // ============================================================
  // Configuration registers
  // ============================================================

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_timebase_hi <= 16'd1000;
      cfg_timebase_lo <= 16'd625;
      cfg_retry_delay <= 6'd16;
      cfg_rnr_delay   <= 6'd4;
    end else if (start && request_write) begin
      if (request_address == ADDRESS_TIMEBASE) begin
        if (request_strobe[1:0] != 2'b00) begin
          cfg_timebase_hi <= limit_timebase({
            request_strobe[1] ? request_data[15:8] : cfg_timebase_hi[15:8],
            request_strobe[0] ? request_data[7:0]  : cfg_timebase_hi[7:0]});
        end
        if (request_strobe[3:2] != 2'b00) begin
          cfg_timebase_lo <= limit_timebase({
            request_strobe[3] ? request_data[31:24] : cfg_timebase_lo[15:8],
            request_strobe[2] ? request_data[23:16] : cfg_timebase_lo[7:0]});
        end
      end
      if (request_address == ADDRESS_TIMEOUT) begin
        if (request_strobe[0]) begin
          cfg_retry_delay <= limit_delay(request_data[5:0]);
        end
        if (request_strobe[1]) begin
          cfg_rnr_delay <= limit_delay(request_data[13:8]);
        end
      end
    end
  end

  // ============================================================
  // Event counters
  // ============================================================

  logic [31:0] counters [COUNT_EVENTS];

  // A write clears the counter, and an event in the same cycle counts
  // after the clear
  for (genvar index = 0; index < COUNT_EVENTS; index++) begin : g_counter
    logic       clear;
    logic [1:0] count;

    assign clear = start && request_write && request_counter && counter_index == 4'(index);
    assign count = 2'(events[index]) + 2'(events[COUNT_EVENTS + index]) + 2'(events[2*COUNT_EVENTS + index]);

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        counters[index] <= '0;
      end else if (clear) begin
        counters[index] <= {30'd0, count};
      end else if (count != 2'd0) begin
        counters[index] <= counters[index] + {30'd0, count};
      end
    end
  end

  // ============================================================
  // Read data
  // ============================================================

  logic [31:0] counter_value;

  always_comb begin
    counter_value = '0;
    for (int index = 0; index < COUNT_EVENTS; index++) begin
      if (counter_index == 4'(index)) begin
        counter_value = counters[index];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      if (request_address == ADDRESS_TIMEBASE) begin
        response_data <= {cfg_timebase_lo, cfg_timebase_hi};
      end else if (request_address == ADDRESS_TIMEOUT) begin
        response_data <= {18'd0, cfg_rnr_delay, 2'd0, cfg_retry_delay};
      end else if (request_counter) begin
        response_data <= counter_value;
      end else begin
        response_data <= '0;
      end
    end
  end

endmodule

// ==============================================================
// tsa_index_checks.sv   index checks of two array reads
// ==============================================================

`timescale 1ns/1ps

// ==============================================================
// Beats of the response image
// ==============================================================

// beat_data takes type_image[beat_index] at every edge with busy and
// output_free, and type_image has entries 0 to 2
module tsa_beat_index_check (
  input logic       clk,
  input logic       busy,
  input logic       output_free,
  input logic [1:0] beat_index
);

  string name;

  initial begin
    name = $sformatf("%m");
    tsa_tb_pkg::check_judged[name] = 0;
    tsa_tb_pkg::check_at_limit[name] = 0;
    tsa_tb_pkg::check_errors[name] = 0;
  end

  always @(posedge clk) begin
    if (busy === 1'b1 && output_free === 1'b1) begin
      tsa_tb_pkg::check_judged[name]++;
      if (beat_index === 2'd2) tsa_tb_pkg::check_at_limit[name]++;
      if ($isunknown(beat_index) || beat_index > 2'd2) begin
        tsa_tb_pkg::check_errors[name]++;
        $error("%m: type_image read at beat_index %0d, past its last entry 2", beat_index);
      end
    end
  end

endmodule

// ==============================================================
// Bytes of the spilled ICRC
// ==============================================================

// A spill beat carries spill_crc bits 8*(spill_shift+j)+7 down to
// 8*(spill_shift+j) in byte j, for each j below spill_bytes and 4. Its
// data is used when it is loaded into the MAC register or pushed into
// the output queue, and not when it is dropped for a voided slot.
module tsa_spill_index_check (
  input logic       clk,
  input logic       spill_pending,
  input logic       load_direct,
  input logic       push,
  input logic [2:0] spill_bytes,
  input logic [4:0] spill_shift
);

  string name;
  int    top;

  initial begin
    name = $sformatf("%m");
    tsa_tb_pkg::check_judged[name] = 0;
    tsa_tb_pkg::check_at_limit[name] = 0;
    tsa_tb_pkg::check_errors[name] = 0;
  end

  always @(posedge clk) begin
    if (spill_pending === 1'b1 && (load_direct === 1'b1 || push === 1'b1)) begin
      tsa_tb_pkg::check_judged[name]++;
      if ($isunknown({spill_bytes, spill_shift})) begin
        tsa_tb_pkg::check_errors[name]++;
        $error("%m: spill_crc read with spill_bytes %b and spill_shift %b unknown",
               spill_bytes, spill_shift);
      end else begin
        top = -1;
        for (int j = 0; j < 4; j++)
          if (j < int'(spill_bytes)) top = 8 * (int'(spill_shift) + j) + 7;
        if (top == 31) tsa_tb_pkg::check_at_limit[name]++;
        if (top > 31) begin
          tsa_tb_pkg::check_errors[name]++;
          $error("%m: spill_crc read up to bit %0d, past its last bit 31 (spill_shift %0d, spill_bytes %0d)",
                 top, spill_shift, spill_bytes);
        end
      end
    end
  end

endmodule

// ==============================================================
// Attachment
// ==============================================================

bind tsa_resp_gen tsa_beat_index_check u_beat_index_check (
  .clk         (clk),
  .busy        (busy),
  .output_free (output_free),
  .beat_index  (beat_index)
);

bind tsa_tx_sched tsa_spill_index_check u_spill_index_check (
  .clk           (clk),
  .spill_pending (spill_pending),
  .load_direct   (load_direct),
  .push          (push),
  .spill_bytes   (spill_bytes),
  .spill_shift   (spill_shift)
);

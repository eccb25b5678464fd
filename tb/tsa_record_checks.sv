// ==============================================================
// tsa_record_checks.sv   access rule of the QP record macros
// ==============================================================

`timescale 1ns/1ps

// A record reaches the macros only by the clear after core reset (zeros at
// every address) and by the write-back of a way that was filled from the same
// address. So a non-zero word may be written only where the macro was read
// since its last write. Zero words are not judged, because the clear and a
// write-back of an all-zero word look alike at the pins.
module tsa_record_check (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in
);

  bit read_since_write [256] = '{default: 1'b0};

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (wd_in !== '0 && !read_since_write[addr_in])
        $error("%m: word %h written at address %0d, which was not read since its last write",
               wd_in, addr_in);
      read_since_write[addr_in] = 1'b0;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      read_since_write[addr_in] = 1'b1;
    end
  end

endmodule

// The wrapper tsa_ram_256x64 is flattened away in some builds, while the
// macro keeps its module, so the check is bound to the macro model. Only the
// two QP record macros use it.
bind fakeram_256x64 tsa_record_check u_record_check (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);

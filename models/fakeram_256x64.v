// ==============================================================
// fakeram_256x64.v   behavioural model for project simulation
// ==============================================================

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

  // Access rule of the QP record macros, the only instances of this
  // model: a record is written only by the clear after core reset
  // (zeros) and by the write-back of a way filled from the same
  // address, so a non-zero word goes only where the macro was read
  // since its last write. A scan shift drives the pins with chain
  // data, so the shift check turns the rule off (+no_access_rule).
  // The rule starts at each address's first write: before the first
  // edge of core reset the write-back flag can hold any value, so a
  // gate-level run from random register values may write once, and
  // the clear after reset then writes every address before the table
  // takes an event.
  reg     read_since_write [0:255];
  reg     access_rule;
  integer address;

  initial begin
    access_rule = !$test$plusargs("no_access_rule");
    for (address = 0; address < 256; address = address + 1)
      read_since_write[address] = 1'b1;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (access_rule && wd_in !== 64'd0 && !read_since_write[addr_in])
        $error("%m: word %h written at address %0d, which was not read since its last write",
               wd_in, addr_in);
      read_since_write[addr_in] = 1'b0;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      read_since_write[addr_in] = 1'b1;
    end
  end

endmodule

// Behavioural 256x64 SRAM for simulation, with a write that replaces the word.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];

  // Stuck-at cell, set by a testbench through a hierarchical reference.
  reg        stuck_enable;
  reg [7:0]  stuck_addr;
  reg [5:0]  stuck_bit;
  reg        stuck_value;

  reg [63:0] stored;

  integer i;

  initial begin
    stuck_enable = 1'b0;
    stuck_addr = 8'd0;
    stuck_bit = 6'd0;
    stuck_value = 1'b0;
    for (i = 0; i < 256; i = i + 1)
      mem[i] = 64'd0;
    rd_out = 64'd0;
  end

  always @(*) begin
    stored = wd_in;
    if (stuck_enable && addr_in == stuck_addr)
      stored[stuck_bit] = stuck_value;
  end

  // A read on a write cycle returns the old word, and rd_out holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= stored;
      rd_out <= mem[addr_in];
    end
  end

endmodule

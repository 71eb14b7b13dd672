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

  // STUCK CELL
  // A unit testbench sets these registers through a hierarchical reference. A run
  // of a whole design gives +fault_addr, +fault_bit, +fault_value and
  // +fault_cycle instead, and then every instance gets the same cell from the
  // given rising clock edge on, so that no instance path is needed and the model
  // stays fault free up to a point of the bench's choosing.
  reg        stuck_enable;
  reg [7:0]  stuck_addr;
  reg [5:0]  stuck_bit;
  reg        stuck_value;

  integer    fault_addr;
  integer    fault_bit;
  integer    fault_value;
  integer    fault_cycle;
  integer    edges;
  reg        fault_armed;

  integer i;

  initial begin
    stuck_enable = 1'b0;
    stuck_addr = 8'd0;
    stuck_bit = 6'd0;
    stuck_value = 1'b0;
    edges = 0;
    fault_armed = 1'b0;
    if ($value$plusargs("fault_cycle=%d", fault_cycle)) begin
      fault_armed = 1'b1;
      if (!$value$plusargs("fault_addr=%d", fault_addr) || !$value$plusargs("fault_bit=%d", fault_bit) ||
          !$value$plusargs("fault_value=%d", fault_value)) begin
        fault_armed = 1'b0;
        $error("+fault_cycle given without +fault_addr, +fault_bit and +fault_value");
      end
    end
    for (i = 0; i < 256; i = i + 1)
      mem[i] = 64'd0;
    rd_out = 64'd0;
  end

  always @(posedge clk) begin
    if (fault_armed) begin
      edges = edges + 1;
      if (edges == fault_cycle) begin
        stuck_addr = fault_addr[7:0];
        stuck_bit = fault_bit[5:0];
        stuck_value = fault_value[0];
        stuck_enable = 1'b1;
        fault_armed = 1'b0;
      end
    end
  end

  // The stuck bit is forced on the way in and on the way out, so the cell reads
  // its stuck value from the moment it turns faulty.
  function [63:0] with_stuck;
    input [63:0] word;
    input [7:0]  address;
    begin
      with_stuck = word;
      if (stuck_enable && address == stuck_addr)
        with_stuck[stuck_bit] = stuck_value;
    end
  endfunction

  // A read on a write cycle returns the old word, and rd_out holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= with_stuck(wd_in, addr_in);
      rd_out <= with_stuck(mem[addr_in], addr_in);
    end
  end

endmodule

// Behavioural 256x64 SRAM with one stuck cell, placed in the instance named by a plusarg.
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
  // +stuck_macro gives the instance path as %m prints it, +stuck_addr, +stuck_bit and
  // +stuck_value the cell. Every other instance is fault free.
  string     stuck_macro;
  string     own_name;
  integer    stuck_addr;
  integer    stuck_bit;
  integer    stuck_value;
  reg        stuck_enable;
  reg [63:0] stored;

  integer i;

  initial begin
    stuck_enable = 1'b0;
    stuck_addr = 0;
    stuck_bit = 0;
    stuck_value = 0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      own_name = $sformatf("%m");
      stuck_enable = (stuck_macro == own_name);
      if (!$value$plusargs("stuck_addr=%d", stuck_addr) || !$value$plusargs("stuck_bit=%d", stuck_bit) ||
          !$value$plusargs("stuck_value=%d", stuck_value)) begin
        stuck_enable = 1'b0;
        $display("FAIL stuck cell given without address, bit or value");
      end
    end
    if (stuck_enable) begin
      $display("stuck-at-%0d cell in %m at address %0d, bit %0d", stuck_value, stuck_addr, stuck_bit);
    end
    for (i = 0; i < 256; i = i + 1)
      mem[i] = 64'd0;
    rd_out = 64'd0;
  end

  always @(*) begin
    stored = wd_in;
    if (stuck_enable && addr_in == stuck_addr[7:0])
      stored[stuck_bit[5:0]] = stuck_value[0];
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

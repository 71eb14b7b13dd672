// Bank wrapper holding one 256x64 macro behind its BIST collar.
module msm_bank (
  input  logic        clk,

  // FUNCTIONAL PORT
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,
  output logic [63:0] rdata,                // raw macro output

  // BIST PORT
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  // COLLAR
  assign macro_ce = bist_active ? bist_ce : func_ce;
  assign macro_we = bist_active ? bist_we : func_we;
  assign macro_addr = bist_active ? bist_addr : func_addr;
  assign macro_wdata = bist_active ? bist_wdata : func_wdata;

  // MACRO
  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule

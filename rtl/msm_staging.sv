// Two staging banks behind BIST collars, tested by their own engine.
module msm_staging (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       ce,
  input  logic [1:0]       we,
  input  logic [1:0][7:0]  addr,
  input  logic [1:0][63:0] wdata,
  output logic [1:0][63:0] rdata,
  input  logic             bist_start,
  output logic             bist_done,
  output logic             bist_fail_any,
  output logic [1:0]       bist_fail_map,
  output logic [0:0]       bist_fail_bank,
  output logic [7:0]       bist_fail_addr,
  output logic [5:0]       bist_fail_bit
);

  // BIST ENGINE
  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;

  msm_bist_engine #(.NBANKS(2)) u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (bist_start),
    .engine_enable (),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata         (rdata),
    .done          (bist_done),
    .fail_any      (bist_fail_any),
    .fail_map      (bist_fail_map),
    .fail_bank     (bist_fail_bank),
    .fail_addr     (bist_fail_addr),
    .fail_bit      (bist_fail_bit)
  );

  // BANKS
  for (genvar s = 0; s < 2; s++) begin : g_bank
    msm_bank u_bank (
      .clk         (clk),
      .func_ce     (ce[s]),
      .func_we     (we[s]),
      .func_addr   (addr[s]),
      .func_wdata  (wdata[s]),
      .rdata       (rdata[s]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );
  end

endmodule

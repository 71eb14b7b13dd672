// Clock root select between the functional clock and the test clock.
module msm_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? test_clk : func_clk;

endmodule

// Two-flop synchroniser for one level signal crossing into the clk domain.
module msm_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The first stage feeds only the second stage, and neither has a reset so
  // that a level from the other domain is still seen through a local reset.
  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule

// Address walker for one side of a station copy.
module msm_addr_gen (
  input  logic        clk,
  input  logic        load,
  input  logic [10:0] base,
  input  logic [10:0] stride0,
  input  logic        delta_load,
  input  logic [10:0] delta1,      // end of an i0 run to the next i1 step
  input  logic [10:0] delta2,      // end of an i1 run to the next i2 step
  input  logic        restart,
  input  logic        advance,
  input  logic        wrap0,
  input  logic        wrap1,
  output logic [10:0] addr
);

  logic [10:0] base_q;
  logic [10:0] stride0_q;
  logic [10:0] delta1_q;
  logic [10:0] delta2_q;
  logic [10:0] step;

  // DESCRIPTOR FIELDS
  always_ff @(posedge clk) begin
    if (load) begin
      base_q <= base;
      stride0_q <= stride0;
    end
    if (delta_load) begin
      delta1_q <= delta1;
      delta2_q <= delta2;
    end
  end

  // STEP SELECT
  always_comb begin
    if (!wrap0) begin
      step = stride0_q;
    end else if (!wrap1) begin
      step = delta1_q;
    end else begin
      step = delta2_q;
    end
  end

  // WALK
  always_ff @(posedge clk) begin
    if (restart) begin
      addr <= base_q;
    end else if (advance) begin
      addr <= addr + step;
    end
  end

endmodule

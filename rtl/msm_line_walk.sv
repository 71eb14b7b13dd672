// Line start address walker over an inner and an outer line count.
module msm_line_walk (
  input  logic        clk,
  input  logic        load,
  input  logic [10:0] base,
  input  logic [7:0]  inner_last,
  input  logic [10:0] inner_step,
  input  logic [10:0] outer_step,
  input  logic        step,
  output logic [10:0] line_base
);

  logic [7:0]  inner_index;
  logic [10:0] outer_base;
  logic [10:0] next_outer;

  assign next_outer = outer_base + outer_step;

  always_ff @(posedge clk) begin
    if (load) begin
      inner_index <= 8'd0;
      outer_base <= base;
      line_base <= base;
    end else if (step) begin
      if (inner_index == inner_last) begin
        inner_index <= 8'd0;
        outer_base <= next_outer;
        line_base <= next_outer;
      end else begin
        inner_index <= inner_index + 8'd1;
        line_base <= line_base + inner_step;
      end
    end
  end

endmodule

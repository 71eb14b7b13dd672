// Address walker of one station port, stepping from the current word, row start or plane start.
module msm_addr_gen #(
  parameter int WIDTH = 11
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] base,
  input  logic [WIDTH-1:0] stride0,
  input  logic [WIDTH-1:0] stride1,
  input  logic [WIDTH-1:0] stride2,
  input  logic             advance,
  input  logic             wrap0,       // the word just used ends its i0 run
  input  logic             wrap1,       // and its i1 run
  input  logic             rep_end,     // and the rep
  output logic [WIDTH-1:0] addr
);

  logic [WIDTH-1:0] base_q;
  logic [WIDTH-1:0] stride0_q;
  logic [WIDTH-1:0] stride1_q;
  logic [WIDTH-1:0] stride2_q;
  logic [WIDTH-1:0] row;
  logic [WIDTH-1:0] plane;

  // STEP SELECT
  // One adder serves all three loops: the next word of a row, the start of the next row, or the
  // start of the next plane.
  logic [WIDTH-1:0] origin;
  logic [WIDTH-1:0] step;
  logic [WIDTH-1:0] next;

  always_comb begin
    if (!wrap0) begin
      origin = addr;
      step = stride0_q;
    end else if (!wrap1) begin
      origin = row;
      step = stride1_q;
    end else begin
      origin = plane;
      step = stride2_q;
    end
  end

  assign next = origin + step;

  // WALK
  always_ff @(posedge clk) begin
    if (load) begin
      base_q <= base;
      stride0_q <= stride0;
      stride1_q <= stride1;
      stride2_q <= stride2;
    end
  end

  // The walk starts from the stored base one cycle after the load. That is in time, because a
  // copy's first address goes out in the cycle after phase_go at the earliest, and phase_go comes
  // at least one cycle after the copy's load.
  logic restart;

  always_ff @(posedge clk) begin
    restart <= load;
  end

  always_ff @(posedge clk) begin
    if (restart || (advance && rep_end)) begin
      addr <= base_q;
      row <= base_q;
      plane <= base_q;
    end else if (advance) begin
      addr <= next;
      if (wrap0) begin
        row <= next;
      end
      if (wrap0 && wrap1) begin
        plane <= next;
      end
    end
  end

endmodule

// Row and plane address deltas of a loaded copy, computed in two register stages.
module msm_copy_prep
  import msm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        load,
  input  copy_desc_t  desc,
  input  logic [4:0]  slot,
  output logic        delta_valid,
  output logic [4:0]  delta_slot,
  output logic [10:0] src_delta1,
  output logic [10:0] src_delta2,
  output logic [10:0] dst_delta1,
  output logic [10:0] dst_delta2
);

  // STAGE 1 DESCRIPTOR FIELDS
  logic        valid1;
  logic [4:0]  slot1;
  logic [7:0]  n0_last;
  logic [7:0]  n1_last;
  logic [10:0] src_s0;
  logic [10:0] src_s1;
  logic [10:0] src_s2;
  logic [10:0] dst_s0;
  logic [10:0] dst_s1;
  logic [10:0] dst_s2;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot1 <= slot;
      n0_last <= desc.n0_m1;
      n1_last <= desc.n1_m1;
      src_s0 <= desc.src_s0;
      src_s1 <= desc.src_s1;
      src_s2 <= desc.src_s2;
      dst_s0 <= desc.dst_s0;
      dst_s1 <= desc.dst_s1;
      dst_s2 <= desc.dst_s2;
    end
  end

  // STAGE 2 PRODUCTS MOD 2048
  logic        valid2;
  logic [10:0] src_row_span;
  logic [10:0] src_plane_span;
  logic [10:0] dst_row_span;
  logic [10:0] dst_plane_span;
  logic [10:0] src_s1_q;
  logic [10:0] src_s2_q;
  logic [10:0] dst_s1_q;
  logic [10:0] dst_s2_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      delta_slot <= slot1;
      src_row_span <= 11'({3'b000, n0_last} * src_s0);
      src_plane_span <= 11'({3'b000, n1_last} * src_s1);
      dst_row_span <= 11'({3'b000, n0_last} * dst_s0);
      dst_plane_span <= 11'({3'b000, n1_last} * dst_s1);
      src_s1_q <= src_s1;
      src_s2_q <= src_s2;
      dst_s1_q <= dst_s1;
      dst_s2_q <= dst_s2;
    end
  end

  // DELTAS
  assign delta_valid = valid2;
  assign src_delta1 = src_s1_q - src_row_span;
  assign src_delta2 = src_s2_q - src_plane_span - src_row_span;
  assign dst_delta1 = dst_s1_q - dst_row_span;
  assign dst_delta2 = dst_s2_q - dst_plane_span - dst_row_span;

endmodule

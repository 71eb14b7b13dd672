// One copy slot of the halo station with its loop counters and address walkers.
module msm_copy_engine
  import msm_pkg::*;
#(
  parameter bit SOURCE_ADDRESS = 1'b1      // links and the grid input need no read address
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        load,
  input  copy_desc_t  desc,
  input  logic        delta_load,
  input  logic [10:0] src_delta1,
  input  logic [10:0] src_delta2,
  input  logic [10:0] dst_delta1,
  input  logic [10:0] dst_delta2,
  input  logic        go,
  input  logic        src_ready,
  input  logic [16:0] dst_ready,
  output logic        loaded,
  output logic        running,
  output logic        issue,
  output logic [4:0]  src_id,
  output logic [4:0]  dst_id,
  output logic [10:0] src_addr,
  output logic [10:0] dst_addr
);

  // Tile endpoints move by the step after each rep, other endpoints stay.
  function automatic logic [4:0] step_endpoint(input logic [4:0] id, input logic [1:0] step);
    logic [4:0] moved;
    moved = id;
    if (id < 5'd8) begin
      moved[1:0] = id[1:0] + step;
    end
    return moved;
  endfunction

  function automatic logic ready_bit(input logic [16:0] ready, input logic [4:0] id);
    logic [31:0] wide;
    wide = {15'd0, ready};
    return wide[id];
  endfunction

  // DESCRIPTOR
  logic [1:0] reps_last;
  logic [7:0] n0_last;
  logic [7:0] n1_last;
  logic [7:0] n2_last;
  logic [1:0] src_step;
  logic [1:0] dst_step;

  always_ff @(posedge clk) begin
    if (load) begin
      reps_last <= desc.reps_m1;
      n0_last <= desc.n0_m1;
      n1_last <= desc.n1_m1;
      n2_last <= desc.n2_m1;
      src_step <= desc.src_step;
      dst_step <= desc.dst_step;
    end
  end

  // LOOP COUNTERS
  logic [7:0] i0;
  logic [7:0] i1;
  logic [7:0] i2;
  logic [1:0] rep;
  logic       wrap0;
  logic       wrap1;
  logic       wrap2;
  logic       rep_end;
  logic       last_word;

  assign wrap0 = (i0 == n0_last);
  assign wrap1 = (i1 == n1_last);
  assign wrap2 = (i2 == n2_last);
  assign rep_end = wrap0 && wrap1 && wrap2;
  assign last_word = rep_end && (rep == reps_last);

  assign issue = running && src_ready && ready_bit(dst_ready, dst_id);

  always_ff @(posedge clk) begin
    if (go || (issue && rep_end)) begin
      i0 <= 8'd0;
      i1 <= 8'd0;
      i2 <= 8'd0;
    end else if (issue) begin
      if (!wrap0) begin
        i0 <= i0 + 8'd1;
      end else if (!wrap1) begin
        i0 <= 8'd0;
        i1 <= i1 + 8'd1;
      end else begin
        i0 <= 8'd0;
        i1 <= 8'd0;
        i2 <= i2 + 8'd1;
      end
    end
  end

  // REPS AND ENDPOINTS
  always_ff @(posedge clk) begin
    if (load) begin
      rep <= 2'd0;
      src_id <= desc.src_id;
      dst_id <= desc.dst_id;
    end else if (issue && rep_end && !last_word) begin
      rep <= rep + 2'd1;
      src_id <= step_endpoint(src_id, src_step);
      dst_id <= step_endpoint(dst_id, dst_step);
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      loaded <= 1'b0;
      running <= 1'b0;
    end else begin
      if (load) begin
        loaded <= 1'b1;
      end
      if (go && loaded) begin
        running <= 1'b1;
      end else if (issue && last_word) begin
        running <= 1'b0;
      end
    end
  end

  // ADDRESSES
  logic restart;
  logic advance;

  assign restart = go || (issue && rep_end);
  assign advance = issue && !rep_end;

  if (SOURCE_ADDRESS) begin : g_src_addr
    msm_addr_gen u_src_addr (
      .clk        (clk),
      .load       (load),
      .base       (desc.src_base),
      .stride0    (desc.src_s0),
      .delta_load (delta_load),
      .delta1     (src_delta1),
      .delta2     (src_delta2),
      .restart    (restart),
      .advance    (advance),
      .wrap0      (wrap0),
      .wrap1      (wrap1),
      .addr       (src_addr)
    );
  end else begin : g_no_src_addr
    assign src_addr = 11'd0;
  end

  msm_addr_gen u_dst_addr (
    .clk        (clk),
    .load       (load),
    .base       (desc.dst_base),
    .stride0    (desc.dst_s0),
    .delta_load (delta_load),
    .delta1     (dst_delta1),
    .delta2     (dst_delta2),
    .restart    (restart),
    .advance    (advance),
    .wrap0      (wrap0),
    .wrap1      (wrap1),
    .addr       (dst_addr)
  );

endmodule

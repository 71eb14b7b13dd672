// Sparse word switch from station sources to station destinations, selected by registered routes.
module msm_crossbar (
  input  logic [16:0]       src_valid,
  input  logic [16:0][16:0] src_route,    // one-hot destination of each source
  input  logic [16:0][1:0]  src_step,
  input  logic [16:0][63:0] src_data,
  output logic [16:0]       dst_valid,
  output logic [16:0][1:0]  dst_step,
  output logic [16:0][63:0] dst_data
);

  // Endpoints: tile rd0/wr0 0-3, tile rd1/wr1 4-7, links 8-13 (xm xp ym yp zm zp), grid 14, staging 15-16.
  function automatic logic connected(input int src, input int dst);
    logic allowed;
    int   tile;
    allowed = 1'b0;
    tile = dst % 4;
    if (dst < 4) begin
      allowed = (src == 14) || (src == 8) || (src == 10) || (src == 12 && tile < 2) ||
                (src == 4 + tile) || (tile >= 1 && src == 3 + tile) || (src == 15) || (src == 16);
    end else if (dst < 8) begin
      allowed = (src == 9) || (src == 11) || (src == 13 && tile >= 2) ||
                (src == tile) || (tile <= 2 && src == tile + 1) || (src == 15) || (src == 16);
    end else if (dst == 8 || dst == 10 || dst == 12 || dst == 14) begin
      allowed = (src < 4);
    end else if (dst < 14) begin
      allowed = (src >= 4 && src < 8);
    end else begin
      allowed = (src < 8);
    end
    return allowed;
  endfunction

  // The data select uses the route alone, so no valid or decode sits on the 64-bit paths. That
  // relies on a destination having at most one routed source at a time.
  for (genvar d = 0; d < 17; d++) begin : g_dst
    logic [16:0] select;

    for (genvar s = 0; s < 17; s++) begin : g_src
      if (connected(s, d)) begin : g_link
        assign select[s] = src_route[s][d];
      end else begin : g_none
        assign select[s] = 1'b0;
      end
    end

    always_comb begin
      dst_step[d] = 2'd0;
      dst_data[d] = 64'd0;
      for (int s = 0; s < 17; s++) begin
        dst_step[d] = dst_step[d] | ({2{select[s]}} & src_step[s]);
        dst_data[d] = dst_data[d] | ({64{select[s]}} & src_data[s]);
      end
    end

    assign dst_valid[d] = |(select & src_valid);
  end

endmodule
